// ============================================================================
// khme_tb_dram.sv
// DRAM controller neighbour on clk_dram
// ============================================================================

module khme_tb_dram
  import khme_ref_pkg::*;
(
  input  logic         clk_dram,
  input  logic         rst_dram_n,

  input  logic         dram_cmd_valid,
  output logic         dram_cmd_ready,
  input  logic         dram_cmd_write,
  input  logic [23:0]  dram_cmd_slot,
  input  logic         dram_wdata_valid,
  output logic         dram_wdata_ready,
  input  logic [127:0] dram_wdata,
  output logic         dram_rdata_valid,
  output logic [127:0] dram_rdata
);

  timeunit 1ns;
  timeprecision 1fs;

  khme_random_stream stream = new("dram", STREAM_DRAM);

  // ==========================================================================
  // Settings
  // ==========================================================================

  int read_latency_min;
  int read_latency_max;
  int command_ready_percent;
  int wdata_ready_percent;
  bit hold_commands;
  bit hold_wdata;
  bit hold_last_wdata;
  bit hold_read_data;

  // ==========================================================================
  // State and observations
  // ==========================================================================

  typedef struct {
    bit [23:0]  slot;
    bit [511:0] data;
    longint     due_edge;
  } read_t;
  read_t     reads [$];
  bit [23:0] writes [$];
  int        read_beat;
  int        write_beat;
  longint    dram_edge;

  longint read_commands;
  longint write_commands;
  longint read_beats_total;
  longint reads_completed;
  longint write_beats_total;
  longint writes_done;
  int     max_reads_outstanding;
  bit     in_reset;
  realtime write_done_time [bit [23:0]];

  // once valid, a command or beat stays until taken
  bit         command_held;
  realtime    command_since;
  logic [24:0] command_payload;
  bit         wdata_held;
  logic [127:0] wdata_payload;

  initial begin
    read_latency_min = 20;
    read_latency_max = 40;
    command_ready_percent = 100;
    wdata_ready_percent = 100;
    hold_commands = 0;
    hold_wdata = 0;
    hold_last_wdata = 0;
    hold_read_data = 0;
    read_beat = 0;
    write_beat = 0;
    dram_edge = 0;
    read_commands = 0;
    write_commands = 0;
    read_beats_total = 0;
    reads_completed = 0;
    write_beats_total = 0;
    writes_done = 0;
    max_reads_outstanding = 0;
    in_reset = 0;
    command_held = 0;
    command_since = 0;
    wdata_held = 0;
    dram_cmd_ready = 0;
    dram_wdata_ready = 0;
    dram_rdata_valid = 0;
    dram_rdata = 0;
  end

  // ==========================================================================
  // Edge
  // ==========================================================================

  always @(posedge clk_dram) begin
    dram_edge++;
    if (rst_dram_n !== 1'b1) begin
      if (!in_reset) begin
        memory.dram_reset();
      end
      in_reset = 1;
      reads.delete();
      writes.delete();
      read_beat = 0;
      write_beat = 0;
      command_held = 0;
      wdata_held = 0;
    end else begin
      in_reset = 0;
      if (command_held && (dram_cmd_valid !== 1'b1 || {dram_cmd_write, dram_cmd_slot} !== command_payload)) begin
        tb_error("DRAM command changed before it was taken");
      end
      if (wdata_held && (dram_wdata_valid !== 1'b1 || dram_wdata !== wdata_payload)) begin
        tb_error("DRAM write beat changed before it was taken");
      end
      if (!command_held) begin
        command_since = $realtime;
      end
      command_held = dram_cmd_valid === 1'b1 && dram_cmd_ready !== 1'b1;
      command_payload = {dram_cmd_write, dram_cmd_slot};
      wdata_held = dram_wdata_valid === 1'b1 && dram_wdata_ready !== 1'b1;
      wdata_payload = dram_wdata;
      if (dram_cmd_valid === 1'b1 && dram_cmd_ready === 1'b1) begin
        if ($isunknown({dram_cmd_write, dram_cmd_slot})) begin
          tb_error("DRAM command with unknown fields");
        end else if ($test$plusargs("trace")) begin
          $display("[%0t] DRAM %s slot %h, presented since %0t", $time, dram_cmd_write ? "write" : "read",
                   dram_cmd_slot, command_since);
        end
        if ($isunknown({dram_cmd_write, dram_cmd_slot})) begin
        end else if (dram_cmd_write) begin
          memory.dram_write_command(dram_cmd_slot, command_since);
          writes.push_back(dram_cmd_slot);
          write_commands++;
        end else begin
          read_t item;
          item.slot = dram_cmd_slot;
          item.data = memory.dram_read(dram_cmd_slot, command_since);
          item.due_edge = dram_edge + stream.range(read_latency_max, read_latency_min);
          reads.push_back(item);
          read_commands++;
          if (reads.size() > max_reads_outstanding) begin
            max_reads_outstanding = reads.size();
          end
        end
      end else if (dram_cmd_valid !== 1'b0 && dram_cmd_valid !== 1'b1) begin
        tb_error("DRAM command valid unknown out of reset");
      end

      if (dram_wdata_valid === 1'b1 && dram_wdata_ready === 1'b1) begin
        memory.dram_write_beat(writes[0], write_beat, dram_wdata);
        write_beats_total++;
        write_beat++;
        if (write_beat == 4) begin
          write_done_time[writes[0]] = $realtime;
          void'(writes.pop_front());
          write_beat = 0;
          writes_done++;
        end
      end

      if (dram_rdata_valid) begin
        read_beats_total++;
        read_beat++;
        if (read_beat == 4) begin
          void'(reads.pop_front());
          read_beat = 0;
          reads_completed++;
        end
      end
    end
  end

  // ==========================================================================
  // Drive
  // ==========================================================================

  always @(negedge clk_dram) begin
    if (rst_dram_n !== 1'b1) begin
      dram_cmd_ready <= 1'b0;
      dram_wdata_ready <= 1'b0;
      dram_rdata_valid <= 1'b0;
    end else begin
      dram_cmd_ready <= !hold_commands && (stream.range(99) < command_ready_percent);
      dram_wdata_ready <= writes.size() > 0 && !hold_wdata && !(hold_last_wdata && write_beat == 3) &&
                          (stream.range(99) < wdata_ready_percent);
      if (reads.size() > 0 && (read_beat > 0 || (reads[0].due_edge <= dram_edge + 1 && !hold_read_data))) begin
        dram_rdata_valid <= 1'b1;
        dram_rdata <= reads[0].data[128 * read_beat +: 128];
      end else begin
        dram_rdata_valid <= 1'b0;
        dram_rdata <= {4{32'hD7A0_0000}};
      end
    end
  end

endmodule
