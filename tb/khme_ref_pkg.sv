// ============================================================================
// khme_ref_pkg.sv
// Reference model of sketch, filter and memory system
// ============================================================================

package khme_ref_pkg;

  timeunit 1ns;
  timeprecision 1fs;

  // ==========================================================================
  // Error log
  // ==========================================================================

  int unsigned error_count = 0;
  int unsigned error_print_limit = 50;

  function automatic void tb_error(string message);
    error_count++;
    if (error_count <= error_print_limit) begin
      $display("[%0t] ERROR: %s", $time, message);
    end
    if (error_count == error_print_limit) begin
      $display("[%0t] further errors are counted, not printed", $time);
    end
  endfunction

  function automatic void tb_note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // an edge no run reaches
  localparam longint NEVER_EDGE = 64'h3FFF_FFFF_FFFF_FFFF;

  // CTRL bits that hold a write, the rest read 0
  localparam bit [7:0] CTRL_WRITABLE = 8'h0F;

  // ==========================================================================
  // Random streams
  // ==========================================================================

  // One stream for each neighbour and for the top-level stimulus. A shared
  // generator would hand out its values in the order in which the simulator
  // wakes processes, which differs between the RTL and a netlist.
  localparam int unsigned STREAM_TOP       = 32'h0000_0101;
  localparam int unsigned STREAM_VICTIMS   = 32'h0000_0102;
  localparam int unsigned STREAM_HOST      = 32'h0000_0201;
  localparam int unsigned STREAM_DIRECTORY = 32'h0000_0301;
  localparam int unsigned STREAM_FLASH     = 32'h0000_0401;
  localparam int unsigned STREAM_DRAM      = 32'h0000_0501;
  localparam int unsigned STREAM_RING      = 32'h0000_0601;

  function automatic int unsigned run_seed();
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    return seed;
  endfunction

  // xorshift64* with a splitmix64 start
  class khme_random_stream;
    string       name;
    bit [63:0]   state;
    longint      draws;
    bit [31:0]   digest;

    function new(string stream_name, int unsigned stream);
      bit [63:0] mixed;
      name = stream_name;
      mixed = {32'(run_seed()), stream} + 64'h9E37_79B9_7F4A_7C15;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      mixed = mixed ^ (mixed >> 31);
      state = (mixed == 64'd0) ? 64'd1 : mixed;
      draws = 0;
      digest = 32'h811C_9DC5;
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      draws++;
      digest = (digest ^ product[63:32]) * 32'h0100_0193;
      return product[63:32];
    endfunction

    // a value between the two bounds, in either order, as $urandom_range
    function int unsigned range(int unsigned bound, int unsigned other = 0);
      int unsigned low;
      bit [32:0]   span;
      bit [63:0]   scaled;
      low = (bound < other) ? bound : other;
      span = 33'((bound < other) ? other - bound : bound - other) + 33'd1;
      scaled = 64'(next()) * 64'(span);
      return low + 32'(scaled >> 32);
    endfunction

    function khme_random_stream copy();
      khme_random_stream twin;
      twin = new(name, 0);
      twin.state = state;
      twin.draws = draws;
      twin.digest = digest;
      return twin;
    endfunction
  endclass

  // ==========================================================================
  // Internal pins
  // ==========================================================================

  // Mirrors of internal pins, written only by the probes that the probe build
  // binds into the clock gate cells and the staging macros
  localparam int STAGING_OUT0 = 0;
  localparam int STAGING_OUT1 = 1;
  localparam int STAGING_IN0  = 2;
  localparam int STAGING_IN1  = 3;

  logic move_gate_enable = 1'b0;
  logic staging_read [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int   gate_probes = 0;
  int   staging_probes = 0;

  // retry place probes, bound by RTL module, so only where the hierarchy is
  // kept; the clock gate wrappers show whether it is
  int   retry_probes = 0;
  int   gate_wrappers = 0;
  int   retry_arrivals = 0;
  int   retry_arrivals_full = 0;

  function automatic bit place_has(string place, string part);
    for (int k = 0; k + part.len() <= place.len(); k++) begin
      if (place.substr(k, k + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Data signatures
  // ==========================================================================

  // Every beat carries its line, version and beat number, and a check field,
  // so a copied beat can be traced to the exact store that wrote it.
  localparam bit [39:0] SIGNATURE_MASK = 40'hC3_5A96_0F1E;

  function automatic bit [127:0] beat_signature(bit [39:0] line, int unsigned version, int beat);
    bit [39:0] check;
    bit [1:0]  beat_bits;
    beat_bits = beat[1:0];
    check = line ^ {version, 6'd0, beat_bits} ^ SIGNATURE_MASK;
    return {8'hA5, 6'd0, beat_bits, version, line, check};
  endfunction

  function automatic bit [511:0] line_signature(bit [39:0] line, int unsigned version);
    bit [511:0] data;
    for (int b = 0; b < 4; b++) begin
      data[128*b +: 128] = beat_signature(line, version, b);
    end
    return data;
  endfunction

  function automatic bit decode_beat(bit [127:0] beat, output bit [39:0] line,
                                     output int unsigned version, output int index);
    line = beat[79:40];
    version = beat[111:80];
    index = int'(beat[113:112]);
    return beat == beat_signature(line, version, index);
  endfunction

  function automatic string describe_line_data(bit [511:0] data);
    bit [39:0]   line;
    int unsigned version;
    int          index;
    string       text;
    text = "";
    for (int b = 0; b < 4; b++) begin
      if (decode_beat(data[128*b +: 128], line, version, index)) begin
        text = {text, $sformatf(" b%0d=(%h,v%0d,i%0d)", b, line, version, index)};
      end else begin
        text = {text, $sformatf(" b%0d=junk", b)};
      end
    end
    return text;
  endfunction

  // ==========================================================================
  // Count-min sketch
  // ==========================================================================

  class khme_sketch_ref;

    bit [39:0]   seed [4][11];
    byte unsigned counter [4][2048];
    longint      stamp [4][256];
    bit          word_valid [4][256];

    int unsigned epoch_len;
    longint      phase;
    bit          phase_known;
    int unsigned threshold;

    function new();
      clear();
      load_reset_pattern();
      epoch_len = 65536;
      phase = 0;
      phase_known = 0;
      threshold = 16;
    endfunction

    function void clear();
      for (int h = 0; h < 4; h++) begin
        for (int c = 0; c < 2048; c++) begin
          counter[h][c] = 0;
        end
        for (int w = 0; w < 256; w++) begin
          stamp[h][w] = 0;
          word_valid[h][w] = 0;
        end
      end
    endfunction

    // reset pattern: one stream of a Galois LFSR, mask 80200003, from state 1
    function void load_reset_pattern();
      bit [31:0] state;
      state = 32'd1;
      for (int h = 0; h < 4; h++) begin
        for (int m = 0; m < 440; m++) begin
          bit out_bit;
          out_bit = state[0];
          state = state >> 1;
          if (out_bit) begin
            state = state ^ 32'h8020_0003;
          end
          seed[h][m / 40][m % 40] = state[0];
        end
      end
    endfunction

    // seed matrix byte b of hash h, as the register map lays it out
    function void set_seed_byte(int h, int b, bit [7:0] value);
      for (int k = 0; k < 8; k++) begin
        int bit_number;
        bit_number = b * 8 + k;
        if (bit_number < 440) begin
          seed[h][bit_number / 40][bit_number % 40] = value[k];
        end
      end
    endfunction

    function bit [7:0] seed_byte(int h, int b);
      bit [7:0] value;
      for (int k = 0; k < 8; k++) begin
        int bit_number;
        bit_number = b * 8 + k;
        value[k] = (bit_number < 440) ? seed[h][bit_number / 40][bit_number % 40] : 1'b0;
      end
      return value;
    endfunction

    function int hash(int h, bit [39:0] line);
      bit [10:0] index;
      for (int j = 0; j < 11; j++) begin
        index[j] = ^(line & seed[h][j]);
      end
      return int'(index);
    endfunction

    function int effective_epoch_len();
      return (epoch_len < 1024) ? 1024 : int'(epoch_len);
    endfunction

    // epoch seen by an access accepted at this core edge
    function longint epoch_of(longint at_cycle);
      longint offset;
      longint length;
      length = effective_epoch_len();
      offset = at_cycle - phase;
      if (offset >= 0) begin
        return offset / length;
      end
      return -((-offset + length - 1) / length);
    endfunction

    function int counter_value(int h, int index, longint epoch);
      int     word;
      longint lag;
      int     value;
      word = index >> 3;
      if (!word_valid[h][word]) begin
        return 0;
      end
      value = counter[h][index];
      lag = epoch - stamp[h][word];
      if (lag >= 8) begin
        return 0;
      end
      if (lag > 0) begin
        value = value >> lag;
      end
      return value;
    endfunction

    function int estimate(bit [39:0] line, longint at_cycle);
      longint epoch;
      int     minimum;
      epoch = epoch_of(at_cycle);
      minimum = 255;
      for (int h = 0; h < 4; h++) begin
        int value;
        value = counter_value(h, hash(h, line), epoch);
        if (value < minimum) begin
          minimum = value;
        end
      end
      return minimum;
    endfunction

    // count one access; returns the new minimum estimate
    function int update(bit [39:0] line, longint at_cycle);
      longint epoch;
      int     minimum;
      epoch = epoch_of(at_cycle);
      minimum = 255;
      for (int h = 0; h < 4; h++) begin
        int index;
        int word;
        int value;
        index = hash(h, line);
        word = index >> 3;
        for (int c = 0; c < 8; c++) begin
          counter[h][word * 8 + c] = byte'(counter_value(h, word * 8 + c, epoch));
        end
        word_valid[h][word] = 1'b1;
        stamp[h][word] = epoch;
        value = counter[h][index];
        if (value < 255) begin
          value++;
        end
        counter[h][index] = byte'(value);
        if (value < minimum) begin
          minimum = value;
        end
      end
      return minimum;
    endfunction

    function bit is_hot(int estimate_value);
      int level;
      level = (threshold == 0) ? 1 : int'(threshold);
      return estimate_value >= level;
    endfunction

    // all four counters of the line still untouched
    function bit line_is_fresh(bit [39:0] line, longint at_cycle);
      longint epoch;
      epoch = epoch_of(at_cycle);
      for (int h = 0; h < 4; h++) begin
        if (counter_value(h, hash(h, line), epoch) != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

  endclass

  // ==========================================================================
  // Memory system: directory map, media contents, move rules
  // ==========================================================================

  typedef enum int {LOC_HOME, LOC_SLOT, LOC_PAGE} location_kind_t;

  typedef struct {
    location_kind_t kind;
    bit [23:0]      slot;
    bit [33:0]      page;
    bit [5:0]       index;
  } location_t;

  typedef enum int {HIT_ANY, HIT_MUST, HIT_NEVER, HIT_ABORTED} hit_expect_t;

  typedef struct {
    longint      at_cycle;
    bit [39:0]   line;
    bit          store;
    hit_expect_t expectation;
    longint      abort_store_edge;
    bit [23:0]   abort_slot;
  } pending_response_t;

  typedef struct {
    longint at_cycle;
    bit     hit;
  } access_record_t;

  class khme_move_rec;
    bit [23:0] slot;
    bit        occupied;
    bit [39:0] victim;
    longint    grant_edge;
    bit        victim_read;
    realtime   victim_read_time;
    bit        demoted;
    longint    demote_edge;
    bit [33:0] page;
    bit [5:0]  index;
    int        write_commands;
    int        write_beats;
    bit        write_dropped;
    bit        hot_known;
    bit [39:0] hot_line;
    // first store seen to abort the move, -1 while none
    longint    abort_store_edge;
  endclass

  class khme_memory_ref;

    // directory map and media contents
    location_t   map [bit [39:0]];
    bit [39:0]   slot_line [bit [23:0]];
    int unsigned version [bit [39:0]];
    int unsigned home_version [bit [39:0]];
    bit [511:0]  dram_line [bit [23:0]];
    bit [511:0]  page_line [bit [39:0]];
    bit          page_programmed [bit [33:0]];
    bit          page_sequence_known;
    bit [33:0]   expected_page;
    bit          page_base_pending;
    bit [33:0]   pending_base;

    // moves, keyed by the granted slot
    khme_move_rec held [bit [23:0]];

    // Slots of moves cleared by a core reset may still see one DRAM command
    // until the DRAM side has seen the reset (4 core edges and 4 clk_dram
    // edges, 8.6 ns); later commands for them are errors.
    realtime      reset_grace [bit [23:0]];
    realtime      core_reset_grace_ns;
    longint       promote_edge [bit [39:0]];
    realtime      promote_time [bit [39:0]];
    bit [23:0]    promote_slot [bit [39:0]];
    longint       map_change_edge [bit [39:0]];

    // CTRL writes and their landing bounds
    typedef struct {
      int       number;
      longint   earliest;
      longint   latest;
      bit [7:0] value;
    } ctrl_write_t;
    ctrl_write_t ctrl_writes [$];
    bit [7:0]    ctrl_settled;
    longint      ctrl_settled_edge;
    int          ctrl_numbers;

    // aborted frees and lines left out
    typedef struct {
      bit [39:0] line;
      bit [23:0] slot;
      longint    at_cycle;
    } free_t;
    free_t       frees [$];
    longint      left_out [bit [39:0]];
    bit [39:0]   planned_hot [bit [23:0]];
    longint      flash_read_edges [bit [39:0]][$];

    // hot-line tracking
    bit          hot_possible [bit [39:0]];
    bit          hot_flagged [bit [39:0]];
    bit          exact_sketch;
    bit          count_enable;
    bit          store_only;
    int          flash_reads_open [bit [39:0]];
    bit [39:0]   tag_line [32];
    int          tag_busy [32];
    int          tag_flushed [32];
    int          line_flushed [bit [39:0]];
    access_record_t access_log [bit [39:0]][$];
    // last span checked for each line, for responses that come after it
    longint      hit_span_from [bit [39:0]];
    longint      hit_span_to [bit [39:0]];
    string       hit_span_role [bit [39:0]];

    // counted accesses, replayed once the epoch phase is known
    typedef struct {
      longint      at_cycle;
      bit [39:0]   line;
      bit          flash_tier;
      int unsigned threshold;
    } counted_t;
    counted_t    count_log [$];
    bit          keep_count_log;

    // page program in progress
    bit          program_open;
    bit [33:0]   program_page;
    int          program_lines;
    int          program_beats;
    bit [511:0]  program_data [64];

    // response queue
    pending_response_t responses [$];

    // counts since the last core reset
    longint accesses;
    longint grants;
    longint empty_grants;
    longint demotes;
    longint promotes;
    longint releases;
    longint releases_with_victim;
    longint pages;
    longint short_pages;
    longint page_lines_total;
    longint max_page_lines;
    longint flash_reads;
    longint dram_reads;
    longint dram_writes;
    longint hits_seen;
    longint aborted_victim_accesses;
    int     last_estimate;
    longint stale_tier_accesses;
    longint updates_seen;
    longint first_grant_edge;
    longint hit_offset_count [string];

    khme_sketch_ref sketch;

    function new();
      sketch = new();
      reset_counts();
      exact_sketch = 0;
      count_enable = 0;
      store_only = 0;
      core_reset_grace_ns = 10.0;
      keep_count_log = 1;
      program_open = 0;
      page_sequence_known = 0;
      page_base_pending = 0;
      ctrl_settled = 8'h00;
      ctrl_settled_edge = 0;
      ctrl_numbers = 0;
    endfunction

    // rebuild the sketch from the log with the phase now known
    function void recount();
      int unsigned saved;
      saved = sketch.threshold;
      sketch.clear();
      hot_flagged.delete();
      foreach (count_log[k]) begin
        int estimate_value;
        sketch.threshold = count_log[k].threshold;
        estimate_value = sketch.update(count_log[k].line, count_log[k].at_cycle);
        if (count_log[k].flash_tier && sketch.is_hot(estimate_value) && line_in_flash(count_log[k].line)) begin
          hot_flagged[count_log[k].line] = 1;
        end
      end
      sketch.threshold = saved;
      exact_sketch = 1;
      keep_count_log = 0;
      count_log.delete();
    endfunction

    function void reset_counts();
      accesses = 0;
      grants = 0;
      empty_grants = 0;
      demotes = 0;
      promotes = 0;
      releases = 0;
      releases_with_victim = 0;
      pages = 0;
      short_pages = 0;
      page_lines_total = 0;
      max_page_lines = 0;
      flash_reads = 0;
      dram_reads = 0;
      dram_writes = 0;
      hits_seen = 0;
      aborted_victim_accesses = 0;
      stale_tier_accesses = 0;
      updates_seen = 0;
      first_grant_edge = -1;
    endfunction

    // ------------------------------------------------------------------------
    // Map helpers
    // ------------------------------------------------------------------------

    function location_t location_of(bit [39:0] line);
      location_t home;
      if (map.exists(line)) begin
        return map[line];
      end
      home.kind = LOC_HOME;
      home.slot = 0;
      home.page = 0;
      home.index = 0;
      return home;
    endfunction

    function string location_text(location_t location);
      case (location.kind)
        LOC_HOME: return "flash home";
        LOC_SLOT: return $sformatf("slot %h", location.slot);
        default:  return $sformatf("page %h index %0d", location.page, location.index);
      endcase
    endfunction

    function bit line_in_flash(bit [39:0] line);
      return location_of(line).kind != LOC_SLOT;
    endfunction

    function int unsigned version_of(bit [39:0] line);
      return version.exists(line) ? version[line] : 0;
    endfunction

    function bit [511:0] content_at(bit [39:0] line, location_t location);
      case (location.kind)
        LOC_HOME: return line_signature(line, home_version.exists(line) ? home_version[line] : 0);
        LOC_SLOT: return dram_line.exists(location.slot) ? dram_line[location.slot] : '0;
        default:  return page_line.exists({location.page, location.index}) ?
                         page_line[{location.page, location.index}] : '0;
      endcase
    endfunction

    function void write_location(bit [39:0] line, location_t location, int unsigned value);
      case (location.kind)
        LOC_HOME: home_version[line] = value;
        LOC_SLOT: dram_line[location.slot] = line_signature(line, value);
        default:  page_line[{location.page, location.index}] = line_signature(line, value);
      endcase
    endfunction

    function bit line_current(bit [39:0] line);
      return content_at(line, location_of(line)) == line_signature(line, version_of(line));
    endfunction

    // a line placed in a DRAM slot before traffic starts
    function void place_in_slot(bit [39:0] line, bit [23:0] slot);
      location_t location;
      location.kind = LOC_SLOT;
      location.slot = slot;
      location.page = 0;
      location.index = 0;
      map[line] = location;
      slot_line[slot] = line;
      dram_line[slot] = line_signature(line, version_of(line));
    endfunction

    // ------------------------------------------------------------------------
    // CTRL and the retry queue
    // ------------------------------------------------------------------------

    function int ctrl_write_posted(longint at_cycle, bit [7:0] value);
      ctrl_write_t item;
      while (ctrl_writes.size() > 4096 && ctrl_writes[0].latest < NEVER_EDGE) begin
        ctrl_settled = ctrl_writes[0].value;
        ctrl_settled_edge = ctrl_writes[0].latest;
        void'(ctrl_writes.pop_front());
      end
      ctrl_numbers++;
      item.number = ctrl_numbers;
      item.earliest = at_cycle;
      item.latest = NEVER_EDGE;
      item.value = value & CTRL_WRITABLE;
      ctrl_writes.push_back(item);
      return item.number;
    endfunction

    // narrower landing bounds
    function void ctrl_write_bounds(int number, longint earliest, longint latest);
      foreach (ctrl_writes[i]) begin
        if (ctrl_writes[i].number == number) begin
          if (earliest > ctrl_writes[i].earliest) begin
            ctrl_writes[i].earliest = earliest;
          end
          if (latest < ctrl_writes[i].latest) begin
            ctrl_writes[i].latest = latest;
          end
          if (ctrl_writes[i].earliest > ctrl_writes[i].latest) begin
            tb_error($sformatf("CTRL write %0d landed between edges %0d and %0d, an empty range", number,
                               ctrl_writes[i].earliest, ctrl_writes[i].latest));
          end
        end
      end
    endfunction

    function bit [7:0] ctrl_value();
      return (ctrl_writes.size() > 0) ? ctrl_writes[$].value : ctrl_settled;
    endfunction

    // Retry disable as read for a free at this edge, or -1 where a write not
    // yet placed leaves it open. A write landing at w applies from w + 2.
    function int retry_off_at_free(longint free_edge);
      bit possible [2];
      if (free_edge - 2 < ctrl_settled_edge) begin
        return -1;
      end
      possible[0] = !ctrl_settled[2];
      possible[1] = ctrl_settled[2];
      foreach (ctrl_writes[i]) begin
        if (ctrl_writes[i].latest <= free_edge - 2) begin
          possible[0] = !ctrl_writes[i].value[2];
          possible[1] = ctrl_writes[i].value[2];
        end else if (ctrl_writes[i].earliest <= free_edge - 2) begin
          possible[ctrl_writes[i].value[2]] = 1'b1;
        end
      end
      return (possible[0] && possible[1]) ? -1 : int'(possible[1]);
    endfunction

    // hot line of the slot's next grant
    function void plan_hot(bit [23:0] slot, bit [39:0] line);
      planned_hot[slot] = line;
    endfunction

    function void aborted_free(khme_move_rec move, longint at_cycle);
      free_t item;
      if (!move.hot_known) begin
        return;
      end
      item.line = move.hot_line;
      item.slot = move.slot;
      item.at_cycle = at_cycle;
      frees.push_back(item);
      if (frees.size() > 4096) begin
        void'(frees.pop_front());
      end
      case (retry_off_at_free(at_cycle))
        1:       left_out[move.hot_line] = at_cycle;
        0:       left_out.delete(move.hot_line);
        default: ;
      endcase
    endfunction

    function bit flash_read_since(bit [39:0] line, longint from_edge);
      if (flash_read_edges.exists(line)) begin
        foreach (flash_read_edges[line][k]) begin
          if (flash_read_edges[line][k] >= from_edge) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Grants and directory updates
    // ------------------------------------------------------------------------

    function void grant(longint at_cycle, bit [23:0] slot, bit occupied, bit [39:0] line);
      khme_move_rec move;
      if (held.exists(slot)) begin
        tb_error($sformatf("slot %h granted while already held", slot));
      end
      move = new();
      move.slot = slot;
      move.occupied = occupied;
      move.victim = line;
      move.grant_edge = at_cycle;
      move.victim_read = 0;
      move.demoted = 0;
      move.write_commands = 0;
      move.write_beats = 0;
      move.write_dropped = 0;
      move.hot_known = 0;
      move.abort_store_edge = -1;
      if (planned_hot.exists(slot)) begin
        move.hot_known = 1;
        move.hot_line = planned_hot[slot];
        planned_hot.delete(slot);
      end
      held[slot] = move;
      grants++;
      if (!occupied) begin
        empty_grants++;
      end
      if (first_grant_edge < 0) begin
        first_grant_edge = at_cycle;
      end
    endfunction

    function void update(longint at_cycle, int op, bit [39:0] line, bit [23:0] slot,
                         bit [33:0] page, bit [5:0] index);
      updates_seen++;
      if (first_grant_edge < 0) begin
        tb_error($sformatf("directory update op %0d before the first grant", op));
        return;
      end
      case (op)
        0: release_empty(at_cycle, slot);
        1: release_victim(at_cycle, slot, line);
        2: demote(at_cycle, line, page, index);
        default: promote(at_cycle, line, slot);
      endcase
    endfunction

    function void release_empty(longint at_cycle, bit [23:0] slot);
      if (!held.exists(slot)) begin
        tb_error($sformatf("release empty of slot %h, which the block does not hold", slot));
        return;
      end
      if (slot_line.exists(slot)) begin
        tb_error($sformatf("release empty of slot %h, which still holds line %h", slot, slot_line[slot]));
      end
      aborted_free(held[slot], at_cycle);
      held.delete(slot);
      releases++;
    endfunction

    function void release_victim(longint at_cycle, bit [23:0] slot, bit [39:0] line);
      if (!held.exists(slot)) begin
        tb_error($sformatf("release of slot %h with line %h, slot not held", slot, line));
        return;
      end
      if (!held[slot].occupied || held[slot].victim != line) begin
        tb_error($sformatf("release of slot %h names line %h, granted with %s %h", slot, line,
                           held[slot].occupied ? "line" : "no line", held[slot].victim));
      end
      if (!slot_line.exists(slot) || slot_line[slot] != line) begin
        tb_error($sformatf("release of slot %h with line %h, but the line is mapped to %s", slot, line,
                           location_text(location_of(line))));
      end
      aborted_free(held[slot], at_cycle);
      held.delete(slot);
      releases++;
      releases_with_victim++;
    endfunction

    function void demote(longint at_cycle, bit [39:0] line, bit [33:0] page, bit [5:0] index);
      location_t    from;
      location_t    to;
      khme_move_rec move;
      bit [511:0]   expected;
      from = location_of(line);
      if (from.kind != LOC_SLOT) begin
        tb_error($sformatf("demote of line %h, which is mapped to %s", line, location_text(from)));
        return;
      end
      if (!held.exists(from.slot)) begin
        tb_error($sformatf("demote of line %h from slot %h, slot not held", line, from.slot));
        return;
      end
      move = held[from.slot];
      if (!move.occupied || move.victim != line || move.demoted) begin
        tb_error($sformatf("demote of line %h from slot %h does not match its grant", line, from.slot));
        return;
      end
      if (move.abort_store_edge >= 0) begin
        tb_error($sformatf("demote of line %h from slot %h, whose move the store at edge %0d aborted", line,
                           from.slot, move.abort_store_edge));
      end
      if (!page_programmed.exists(page)) begin
        tb_error($sformatf("demote of line %h to page %h before the page was taken", line, page));
      end
      check_line_hits(line, move.grant_edge, at_cycle, "victim");
      to.kind = LOC_PAGE;
      to.slot = 0;
      to.page = page;
      to.index = index;
      expected = line_signature(line, version_of(line));
      if (content_at(line, to) != expected) begin
        tb_error($sformatf("demote of line %h to page %h index %0d: page holds%s, latest is version %0d",
                           line, page, index, describe_line_data(content_at(line, to)), version_of(line)));
      end
      map[line] = to;
      map_change_edge[line] = at_cycle;
      slot_line.delete(from.slot);
      move.demoted = 1;
      move.demote_edge = at_cycle;
      move.page = page;
      move.index = index;
      demotes++;
    endfunction

    function void promote(longint at_cycle, bit [39:0] line, bit [23:0] slot);
      location_t    from;
      location_t    to;
      khme_move_rec move;
      from = location_of(line);
      if (!held.exists(slot)) begin
        tb_error($sformatf("promote of line %h to slot %h, slot not held", line, slot));
        return;
      end
      move = held[slot];
      if (slot_line.exists(slot)) begin
        tb_error($sformatf("promote of line %h to slot %h, which still maps line %h", line, slot, slot_line[slot]));
      end
      if (move.abort_store_edge >= 0) begin
        tb_error($sformatf("promote of line %h to slot %h, whose move the store at edge %0d aborted", line, slot,
                           move.abort_store_edge));
      end
      if (from.kind == LOC_SLOT) begin
        tb_error($sformatf("promote of line %h, already mapped to slot %h (second move of the line)", line, from.slot));
      end
      // the DRAM controller must have taken all 4 beats out of its reset
      if (move.write_commands == 0 || move.write_beats < 4) begin
        tb_error($sformatf("promote of line %h to slot %h, whose write had %0d of its 4 beats taken by the DRAM controller%s",
                           line, slot, move.write_beats,
                           move.write_dropped ? " and the rest dropped in its reset" : ""));
      end
      if (dram_line.exists(slot) ? dram_line[slot] != line_signature(line, version_of(line)) : 1'b1) begin
        tb_error($sformatf("promote of line %h to slot %h: slot holds%s, latest is version %0d",
                           line, slot, dram_line.exists(slot) ? describe_line_data(dram_line[slot]) : " nothing",
                           version_of(line)));
      end
      check_line_hits(line, move.grant_edge, at_cycle, "hot");
      to.kind = LOC_SLOT;
      to.slot = slot;
      to.page = 0;
      to.index = 0;
      map[line] = to;
      map_change_edge[line] = at_cycle;
      slot_line[slot] = line;
      promote_edge[line] = at_cycle;
      promote_time[line] = $realtime;
      promote_slot[line] = slot;
      hot_possible.delete(line);
      hot_flagged.delete(line);
      held.delete(slot);
      promotes++;
    endfunction

    // every access to the line from the grant to the update must have hit
    function void check_line_hits(bit [39:0] line, longint from_edge, longint to_edge, string role);
      hit_span_from[line] = from_edge;
      hit_span_to[line] = to_edge;
      hit_span_role[line] = role;
      if (!access_log.exists(line)) begin
        return;
      end
      foreach (access_log[line][k]) begin
        access_record_t record;
        record = access_log[line][k];
        if (record.at_cycle >= from_edge && record.at_cycle < to_edge && !record.hit) begin
          tb_error($sformatf("access to %s line %h accepted at edge %0d reported no hit (grant %0d, update %0d)",
                             role, line, record.at_cycle, from_edge, to_edge));
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Host accesses and responses
    // ------------------------------------------------------------------------

    // A line is involved when some held move has it as victim or it could be a
    // hot line; only then may the response carry a hit. The rule that a move's
    // own lines must hit is checked when its demote or promote is taken.
    // The victim of a move that a store aborted two or more edges earlier
    // must not hit, unless the line could also be a hot line. Aborts by a
    // store to an H that the bench does not know, or by a DRAM-side reset,
    // leave the victim open until its release.
    function hit_expect_t expected_hit(bit [39:0] line, longint at_cycle, output longint abort_store_edge,
                                       output bit [23:0] abort_slot);
      abort_store_edge = -1;
      abort_slot = 0;
      foreach (held[slot]) begin
        if (held[slot].occupied && held[slot].victim == line && !held[slot].demoted &&
            held[slot].grant_edge <= at_cycle) begin
          if (held[slot].abort_store_edge >= 0 && at_cycle >= held[slot].abort_store_edge + 2 &&
              !hot_possible.exists(line)) begin
            abort_store_edge = held[slot].abort_store_edge;
            abort_slot = slot;
            return HIT_ABORTED;
          end
          return HIT_ANY;
        end
      end
      if (hot_possible.exists(line)) begin
        return HIT_ANY;
      end
      return HIT_NEVER;
    endfunction

    // A store to V from the grant until the demote, or to a known H before
    // the promote, aborts the move (interface specification, section 6.1).
    // Held moves are those granted up to this edge and not yet ended by an
    // update taken at it.
    function void note_store_abort(longint at_cycle, bit [39:0] line);
      foreach (held[slot]) begin
        khme_move_rec move;
        move = held[slot];
        if (move.abort_store_edge < 0 && move.grant_edge <= at_cycle &&
            ((move.occupied && !move.demoted && move.victim == line) || (move.hot_known && move.hot_line == line))) begin
          move.abort_store_edge = at_cycle;
        end
      end
    endfunction

    function void access(longint at_cycle, bit [39:0] line, bit store, bit flash_tier, bit answered);
      pending_response_t response;
      location_t         location;
      int                estimate_value;
      accesses++;
      location = location_of(line);
      // a request held at the port can carry a tier that an update changed
      if (flash_tier != (location.kind != LOC_SLOT)) begin
        stale_tier_accesses++;
      end

      // sketch and filter eligibility, loads only with CTRL.store_only 0
      if (count_enable && (store || !store_only)) begin
        if (keep_count_log) begin
          counted_t item;
          item.at_cycle = at_cycle;
          item.line = line;
          item.flash_tier = flash_tier;
          item.threshold = sketch.threshold;
          count_log.push_back(item);
        end
        estimate_value = sketch.update(line, at_cycle);
        last_estimate = estimate_value;
        if (flash_tier) begin
          if (!exact_sketch || sketch.is_hot(estimate_value)) begin
            hot_possible[line] = 1;
            // a hot access may bring a line left out back as a candidate
            left_out.delete(line);
          end
          if (exact_sketch && sketch.is_hot(estimate_value)) begin
            hot_flagged[line] = 1;
          end
        end
      end

      response.at_cycle = at_cycle;
      response.line = line;
      response.store = store;
      response.expectation = expected_hit(line, at_cycle, response.abort_store_edge, response.abort_slot);
      if (answered) begin
        responses.push_back(response);
      end

      if (store) begin
        int unsigned value;
        note_store_abort(at_cycle, line);
        value = version_of(line) + 1;
        version[line] = value;
        write_location(line, location, value);
      end
    endfunction

    // response sampled at edge; the access it answers was accepted 4 edges before
    function void response_sample(longint at_cycle, bit valid, bit hit);
      pending_response_t response;
      if (responses.size() > 0 && responses[0].at_cycle + 4 < at_cycle) begin
        tb_error($sformatf("no response for the access accepted at edge %0d", responses[0].at_cycle));
        void'(responses.pop_front());
      end
      if (responses.size() > 0 && responses[0].at_cycle + 4 == at_cycle) begin
        response = responses.pop_front();
        if (valid !== 1'b1) begin
          tb_error($sformatf("response for access to %h accepted at edge %0d missing at edge %0d",
                             response.line, response.at_cycle, at_cycle));
          return;
        end
        if (hit !== 1'b0 && hit !== 1'b1) begin
          tb_error($sformatf("response hit flag unknown for line %h", response.line));
          return;
        end
        if (hit) begin
          hits_seen++;
        end
        if (response.expectation == HIT_NEVER && hit) begin
          tb_error($sformatf("access to line %h accepted at edge %0d reported a hit, no move holds it",
                             response.line, response.at_cycle));
        end
        if (response.expectation == HIT_ABORTED) begin
          access_record_t record;
          record.at_cycle = response.at_cycle;
          record.hit = hit;
          access_log[response.line].push_back(record);
          aborted_victim_accesses++;
          if (hit) begin
            tb_error($sformatf("access to victim line %h of slot %h accepted at edge %0d reported a hit, the store at edge %0d aborted its move",
                               response.line, response.abort_slot, response.at_cycle, response.abort_store_edge));
          end
          if (access_log[response.line].size() > 512) begin
            void'(access_log[response.line].pop_front());
          end
        end
        if (response.expectation == HIT_ANY) begin
          access_record_t record;
          record.at_cycle = response.at_cycle;
          record.hit = hit;
          access_log[response.line].push_back(record);
          // an access in the last edges before the update is answered after it
          if (!hit && hit_span_from.exists(response.line) && response.at_cycle >= hit_span_from[response.line] &&
              response.at_cycle < hit_span_to[response.line]) begin
            tb_error($sformatf("access to %s line %h accepted at edge %0d reported no hit (grant %0d, update %0d)",
                               hit_span_role[response.line], response.line, response.at_cycle,
                               hit_span_from[response.line], hit_span_to[response.line]));
          end
          if (access_log[response.line].size() > 512) begin
            void'(access_log[response.line].pop_front());
          end
        end
      end else if (valid === 1'b1) begin
        tb_error($sformatf("response at edge %0d answers no access", at_cycle));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Flash
    // ------------------------------------------------------------------------

    function bit [511:0] flash_read(longint at_cycle, bit [39:0] line, int tag);
      location_t location;
      location = location_of(line);
      flash_reads++;
      if (location.kind == LOC_SLOT) begin
        tb_error($sformatf("flash read of line %h, which is mapped to slot %h", line, location.slot));
      end
      if (flash_reads_open.exists(line) && flash_reads_open[line] > (line_flushed.exists(line) ? line_flushed[line] : 0)) begin
        tb_error($sformatf("second flash read of line %h while one is outstanding", line));
      end
      if (exact_sketch && !hot_flagged.exists(line)) begin
        tb_error($sformatf("flash read of line %h, which never reached the threshold in the flash tier", line));
      end else if (!exact_sketch && !hot_possible.exists(line)) begin
        tb_error($sformatf("flash read of line %h, which was never counted in the flash tier", line));
      end
      if (left_out.exists(line)) begin
        tb_error($sformatf("flash read of line %h, left out of the filter by its free at edge %0d with retries disabled and not hot since",
                           line, left_out[line]));
        left_out.delete(line);
      end
      flash_read_edges[line].push_back(at_cycle);
      if (flash_read_edges[line].size() > 64) begin
        void'(flash_read_edges[line].pop_front());
      end
      // A read out at a DRAM reset is discarded when it returns, so its tag
      // may be taken again at once; any other reuse is an error.
      if (tag_busy[tag] > tag_flushed[tag]) begin
        tb_error($sformatf("flash read tag %0d reused while its read is outstanding", tag));
      end
      tag_busy[tag]++;
      tag_line[tag] = line;
      flash_reads_open[line] = flash_reads_open.exists(line) ? flash_reads_open[line] + 1 : 1;
      return content_at(line, location);
    endfunction

    function void flash_read_done(int tag, bit [39:0] line);
      if (tag_busy[tag] > 0) begin
        tag_busy[tag]--;
        if (tag_flushed[tag] > 0) begin
          tag_flushed[tag]--;
        end
      end
      if (flash_reads_open.exists(line) && flash_reads_open[line] > 0) begin
        flash_reads_open[line]--;
        if (line_flushed.exists(line) && line_flushed[line] > 0) begin
          line_flushed[line]--;
        end
      end
    endfunction

    // Called at the DRAM controller's first edge in reset, which drops the
    // write in progress.
    function void dram_reset();
      for (int t = 0; t < 32; t++) begin
        tag_flushed[t] = tag_busy[t];
      end
      foreach (flash_reads_open[line]) begin
        line_flushed[line] = flash_reads_open[line];
      end
      foreach (held[slot]) begin
        if (held[slot].write_commands > 0 && held[slot].write_beats < 4) begin
          held[slot].write_dropped = 1;
        end
      end
    endfunction

    // the page open when PAGE_BASE is loaded keeps its old number
    function void page_base_loaded(bit [33:0] base);
      page_base_pending = page_sequence_known;
      pending_base = expected_page;
      page_sequence_known = 1;
      expected_page = base;
    endfunction

    function void flash_program(longint at_cycle, bit [33:0] page, int lines);
      if (program_open) begin
        tb_error("page program command while the previous page is still streaming");
      end
      if (lines < 1 || lines > 64) begin
        tb_error($sformatf("page program of page %h with %0d lines", page, lines));
      end
      foreach (map[line]) begin
        if (map[line].kind == LOC_PAGE && map[line].page == page) begin
          tb_error($sformatf("page %h programmed again while line %h is mapped to it", page, line));
          break;
        end
      end
      // Pages take rising numbers from PAGE_BASE; each is programmed once. The
      // order of programming may differ from the order of numbering.
      if (page_programmed.exists(page)) begin
        tb_error($sformatf("page %h programmed a second time", page));
      end
      if (page_sequence_known && !(page >= expected_page && page < expected_page + 34'd4096) &&
          !(page_base_pending && page >= pending_base && page < pending_base + 34'd4096)) begin
        tb_error($sformatf("page %h programmed, outside the page numbers from PAGE_BASE %h", page, expected_page));
      end
      program_open = 1;
      program_page = page;
      program_lines = lines;
      program_beats = 0;
    endfunction

    function void flash_program_beat(bit [127:0] data, bit last);
      int line_number;
      if (!program_open) begin
        tb_error("page data beat without a page program command");
        return;
      end
      line_number = program_beats / 4;
      if (line_number < 64) begin
        program_data[line_number][128 * (program_beats % 4) +: 128] = data;
      end
      program_beats++;
      if (last != (program_beats == program_lines * 4)) begin
        tb_error($sformatf("page %h: last flag %0d on beat %0d of %0d", program_page, last,
                           program_beats, program_lines * 4));
      end
      if (program_beats == program_lines * 4) begin
        for (int i = 0; i < program_lines; i++) begin
          page_line[{program_page, 6'(i)}] = program_data[i];
        end
        page_programmed[program_page] = 1;
        program_open = 0;
        pages++;
        page_lines_total += program_lines;
        if (program_lines < 64) begin
          short_pages++;
        end
        if (program_lines > max_page_lines) begin
          max_page_lines = program_lines;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // DRAM
    // ------------------------------------------------------------------------

    // A command first presented within the grace after a core reset began may
    // be taken later, because a presented command is held until it is taken.
    function bit in_reset_grace(bit [23:0] slot, realtime presented);
      return !held.exists(slot) && reset_grace.exists(slot) && presented <= reset_grace[slot];
    endfunction

    function bit [511:0] dram_read(bit [23:0] slot, realtime presented);
      dram_reads++;
      if (in_reset_grace(slot, presented)) begin
        // a command already on its way when the core reset began
      end else if (!held.exists(slot)) begin
        tb_error($sformatf("DRAM read of slot %h, which the block does not hold", slot));
      end else if (!held[slot].occupied) begin
        tb_error($sformatf("DRAM read of empty granted slot %h", slot));
      end else if (held[slot].demoted) begin
        tb_error($sformatf("DRAM read of slot %h after its victim was demoted", slot));
      end else begin
        held[slot].victim_read = 1;
        held[slot].victim_read_time = $realtime;
      end
      return dram_line.exists(slot) ? dram_line[slot] : {4{128'hDEAD_0000_0000_0000_0000_0000_0000_BEEF}};
    endfunction

    function void dram_write_command(bit [23:0] slot, realtime presented);
      dram_writes++;
      if (in_reset_grace(slot, presented)) begin
        // a command already on its way when the core reset began
      end else if (!held.exists(slot)) begin
        tb_error($sformatf("DRAM write of slot %h, which the block does not hold", slot));
      end else begin
        held[slot].write_commands++;
        held[slot].write_beats = 0;
      end
      if (slot_line.exists(slot)) begin
        tb_error($sformatf("DRAM write of slot %h while line %h is mapped to it", slot, slot_line[slot]));
      end
    endfunction

    function void dram_write_beat(bit [23:0] slot, int beat, bit [127:0] data);
      bit [39:0]   line;
      int unsigned value;
      int          index;
      if (slot_line.exists(slot)) begin
        tb_error($sformatf("DRAM write beat to slot %h while line %h is mapped to it", slot, slot_line[slot]));
        return;
      end
      if (!dram_line.exists(slot)) begin
        dram_line[slot] = '0;
      end
      dram_line[slot][128 * beat +: 128] = data;
      if (held.exists(slot)) begin
        held[slot].write_beats++;
      end
      if (held.exists(slot) && decode_beat(data, line, value, index)) begin
        if (index != beat) begin
          tb_error($sformatf("DRAM write of slot %h: beat %0d carries beat %0d of line %h", slot, beat, index, line));
        end
        held[slot].hot_known = 1;
        held[slot].hot_line = line;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Resets and final state
    // ------------------------------------------------------------------------

    // the directory takes back every slot the block held
    function void core_reset(longint at_cycle = 0);
      bit [23:0] slots [$];
      foreach (held[slot]) begin
        slots.push_back(slot);
      end
      foreach (slots[k]) begin
        reset_grace[slots[k]] = $realtime + core_reset_grace_ns;
        held.delete(slots[k]);
      end
      for (int t = 0; t < 32; t++) begin
        tag_busy[t] = 0;
        tag_flushed[t] = 0;
      end
      flash_reads_open.delete();
      line_flushed.delete();
      responses.delete();
      program_open = 0;
      page_sequence_known = 0;
      page_base_pending = 0;
      count_enable = 0;
      store_only = 0;
      first_grant_edge = -1;
      hot_possible.delete();
      hot_flagged.delete();
      left_out.delete();
      planned_hot.delete();
      ctrl_writes.delete();
      ctrl_settled = 8'h00;
      ctrl_settled_edge = at_cycle;
      access_log.delete();
      count_log.delete();
      keep_count_log = 1;
      exact_sketch = 0;
      sketch.clear();
      sketch.load_reset_pattern();
      sketch.epoch_len = 65536;
      sketch.threshold = 16;
      sketch.phase_known = 0;
      reset_counts();
    endfunction

    function int check_all_lines();
      int bad;
      bad = 0;
      foreach (version[line]) begin
        if (!line_current(line)) begin
          bad++;
          if (bad <= 5) begin
            tb_error($sformatf("line %h at %s holds%s, latest is version %0d", line,
                               location_text(location_of(line)),
                               describe_line_data(content_at(line, location_of(line))), version[line]));
          end
        end
      end
      foreach (map[line]) begin
        if (!version.exists(line) && !line_current(line)) begin
          bad++;
          if (bad <= 5) begin
            tb_error($sformatf("line %h at %s holds%s, latest is version 0", line,
                               location_text(location_of(line)),
                               describe_line_data(content_at(line, location_of(line)))));
          end
        end
      end
      return bad;
    endfunction

  endclass

  // one model used by every neighbour of the block
  khme_memory_ref memory = new();

endpackage
