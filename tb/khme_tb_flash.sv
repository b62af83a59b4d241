// ============================================================================
// khme_tb_flash.sv
// Flash controller neighbour: line reads and page programs
// ============================================================================

module khme_tb_flash
  import khme_ref_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  longint       core_edge,

  input  logic         flash_rd_valid,
  output logic         flash_rd_ready,
  input  logic [39:0]  flash_rd_line,
  input  logic [4:0]   flash_rd_tag,
  output logic         flash_rdata_valid,
  output logic [4:0]   flash_rdata_tag,
  output logic [127:0] flash_rdata,

  input  logic         flash_prog_valid,
  output logic         flash_prog_ready,
  input  logic [33:0]  flash_prog_page,
  input  logic [6:0]   flash_prog_lines,
  input  logic         flash_wdata_valid,
  output logic         flash_wdata_ready,
  input  logic [127:0] flash_wdata,
  input  logic         flash_wdata_last
);

  timeunit 1ns;
  timeprecision 1fs;

  khme_random_stream stream = new("flash", STREAM_FLASH);

  // ==========================================================================
  // Settings
  // ==========================================================================

  int read_latency_min;
  int read_latency_max;
  int read_ready_percent;
  int program_ready_percent;
  int wdata_ready_percent;
  bit hold_last_beat;
  longint last_beat_release_edge;
  bit hold_program;

  // ==========================================================================
  // State and observations
  // ==========================================================================

  typedef struct {
    int         tag;
    bit [39:0]  line;
    bit [511:0] data;
    longint     due_edge;
  } read_t;
  read_t reads [$];

  int     read_beat;
  bit     program_active;
  int     program_beats_left;
  bit [33:0] program_page;

  longint read_count;
  longint reads_completed;
  longint read_beats_total;
  longint last_read_edge;
  bit [39:0] last_read_line;
  int     last_read_tag;
  longint page_count;
  longint wdata_beats_total;
  longint last_page_edge;
  longint last_taken_edge;
  int     last_page_lines;
  int     max_page_lines;
  bit     last_beat_waiting;

  initial begin
    read_latency_min = 20;
    read_latency_max = 40;
    read_ready_percent = 100;
    program_ready_percent = 100;
    wdata_ready_percent = 100;
    hold_last_beat = 0;
    last_beat_release_edge = 0;
    hold_program = 0;
    read_beat = 0;
    program_active = 0;
    program_beats_left = 0;
    program_page = 0;
    read_count = 0;
    reads_completed = 0;
    read_beats_total = 0;
    last_read_edge = -1;
    last_read_line = 0;
    last_read_tag = 0;
    page_count = 0;
    wdata_beats_total = 0;
    last_page_edge = -1;
    last_taken_edge = -1;
    last_page_lines = 0;
    max_page_lines = 0;
    last_beat_waiting = 0;
    flash_rd_ready = 0;
    flash_rdata_valid = 0;
    flash_rdata_tag = 0;
    flash_rdata = 0;
    flash_prog_ready = 0;
    flash_wdata_ready = 0;
  end

  // ==========================================================================
  // Edge
  // ==========================================================================

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      reads.delete();
      read_beat = 0;
      program_active = 0;
      read_held = 0;
      program_held = 0;
      wdata_held = 0;
    end else begin
      check_holds();
      edge_reads();
      edge_program();
    end
  end

  // once valid, a request and its data stay until taken
  bit         read_held;
  logic [44:0] read_payload;
  bit         program_held;
  logic [40:0] program_payload;
  bit         wdata_held;
  logic [128:0] wdata_payload;

  initial begin
    read_held = 0;
    program_held = 0;
    wdata_held = 0;
  end

  task automatic check_holds();
    if (read_held && (flash_rd_valid !== 1'b1 || {flash_rd_line, flash_rd_tag} !== read_payload)) begin
      tb_error("flash read request changed before it was taken");
    end
    if (program_held && (flash_prog_valid !== 1'b1 || {flash_prog_page, flash_prog_lines} !== program_payload)) begin
      tb_error("page program command changed before it was taken");
    end
    if (wdata_held && (flash_wdata_valid !== 1'b1 || {flash_wdata, flash_wdata_last} !== wdata_payload)) begin
      tb_error("page data beat changed before it was taken");
    end
    read_held = flash_rd_valid === 1'b1 && flash_rd_ready !== 1'b1;
    read_payload = {flash_rd_line, flash_rd_tag};
    program_held = flash_prog_valid === 1'b1 && flash_prog_ready !== 1'b1;
    program_payload = {flash_prog_page, flash_prog_lines};
    wdata_held = flash_wdata_valid === 1'b1 && flash_wdata_ready !== 1'b1;
    wdata_payload = {flash_wdata, flash_wdata_last};
  endtask

  task automatic edge_reads();
    if (flash_rd_valid === 1'b1 && flash_rd_ready === 1'b1) begin
      read_t item;
      if ($isunknown({flash_rd_line, flash_rd_tag})) begin
        tb_error("flash read with unknown line or tag");
      end
      if ($test$plusargs("trace")) begin
        $display("[%0t] edge %0d flash read %h tag %0d", $time, core_edge, flash_rd_line, flash_rd_tag);
      end
      item.tag = int'(flash_rd_tag);
      item.line = flash_rd_line;
      item.data = memory.flash_read(core_edge, flash_rd_line, int'(flash_rd_tag));
      item.due_edge = core_edge + stream.range(read_latency_max, read_latency_min);
      reads.push_back(item);
      read_count++;
      last_read_edge = core_edge;
      last_read_line = flash_rd_line;
      last_read_tag = int'(flash_rd_tag);
    end else if (flash_rd_valid !== 1'b0 && flash_rd_valid !== 1'b1) begin
      tb_error("flash read valid unknown out of reset");
    end
    if (flash_rdata_valid) begin
      read_beats_total++;
      read_beat++;
      if (read_beat == 4) begin
        memory.flash_read_done(reads[0].tag, reads[0].line);
        reads_completed++;
        void'(reads.pop_front());
        read_beat = 0;
      end
    end
  endtask

  task automatic edge_program();
    if (flash_prog_valid === 1'b1 && flash_prog_ready === 1'b1) begin
      if ($isunknown({flash_prog_page, flash_prog_lines})) begin
        tb_error("page program with unknown page or line count");
      end
      if ($test$plusargs("trace")) begin
        $display("[%0t] edge %0d page program %h lines %0d", $time, core_edge, flash_prog_page, flash_prog_lines);
      end
      memory.flash_program(core_edge, flash_prog_page, int'(flash_prog_lines));
      program_active = 1;
      program_page = flash_prog_page;
      program_beats_left = int'(flash_prog_lines) * 4;
      last_page_lines = int'(flash_prog_lines);
      if (last_page_lines > max_page_lines) begin
        max_page_lines = last_page_lines;
      end
      last_page_edge = core_edge;
    end else if (flash_prog_valid !== 1'b0 && flash_prog_valid !== 1'b1) begin
      tb_error("page program valid unknown out of reset");
    end
    if (flash_wdata_valid === 1'b1 && flash_wdata_ready === 1'b1) begin
      memory.flash_program_beat(flash_wdata, flash_wdata_last);
      wdata_beats_total++;
      program_beats_left--;
      if (program_beats_left <= 0) begin
        program_active = 0;
        page_count++;
        last_taken_edge = core_edge;
      end
    end
  endtask

  // ==========================================================================
  // Drive
  // ==========================================================================

  always @(negedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      flash_rd_ready <= 1'b0;
      flash_rdata_valid <= 1'b0;
      flash_prog_ready <= 1'b0;
      flash_wdata_ready <= 1'b0;
      last_beat_waiting = 0;
    end else begin
      flash_rd_ready <= stream.range(99) < read_ready_percent;
      flash_prog_ready <= !program_active && !hold_program && (stream.range(99) < program_ready_percent);
      last_beat_waiting = program_active && program_beats_left == 1;
      flash_wdata_ready <= program_active &&
                           !(hold_last_beat && program_beats_left == 1 && core_edge < last_beat_release_edge) &&
                           (stream.range(99) < wdata_ready_percent);
      if (reads.size() > 0 && (read_beat > 0 || reads[0].due_edge <= core_edge)) begin
        flash_rdata_valid <= 1'b1;
        flash_rdata_tag <= 5'(reads[0].tag);
        flash_rdata <= reads[0].data[128 * read_beat +: 128];
      end else begin
        flash_rdata_valid <= 1'b0;
        flash_rdata <= {4{32'hF1A5_0000}};
      end
    end
  end

endmodule
