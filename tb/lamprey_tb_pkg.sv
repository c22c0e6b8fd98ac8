// Lamprey-ECC testbench state and scoreboard
package lamprey_tb_pkg;

  import lamprey_ref_pkg::*;

  localparam int CHANNELS = 4;
  // The first word of a PHY write leaves this many edges after its command, and the PHY samples it one edge later
  localparam int WRITE_DATA_EDGES = 6;
  localparam int MOST_ERRORS = 20;

  // Reset timing from the interface specification. Each figure counts edges of the domain's own clock, the first
  // being the first edge at or after the port's change.
  localparam int HALF_LAST_ISSUE = 6;
  localparam int HALF_LAST_ACCEPT = 7;
  localparam int HALF_FIRST_ACCEPT = 9;
  localparam int MEM_LAST_ISSUE = 6;
  localparam int MEM_LAST_ACCEPT = 8;
  localparam int MEM_FIRST_ISSUE = 8;
  localparam int MEM_FIRST_ACCEPT = 10;
  localparam int QTR_LAST_WORD = 6;
  localparam int QTR_FIRST_WORD = 8;

  // A div_sync pulse that moves the phase is sampled no earlier than this ck_mem edge after all three resets fell,
  // counted as above, and the resets stay asserted for this many ck_mem cycles after it
  localparam int DIV_SYNC_EARLIEST = 66;
  localparam int DIV_SYNC_HOLD = 64;

  typedef logic [1151:0] stripe_t;
  typedef logic [1023:0] stripe_data_t;

  // Run state
  int cycle = 0;
  int common_edge = 0;
  int earlier_common_edge = 0;
  int phase_load_edge = -1;
  int phase_hold_until = 0;
  int errors = 0;
  bit finished = 0;
  bit outputs_defined = 0;
  bit trace = 0;
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  // Sideband control
  int ras_ready_mode = 0;
  int ras_ready_percent = 100;
  int ras_words_allowed = 0;
  int ras_words_seen = 0;
  int ras_last_word_edge = 0;
  bit ras_exact_slots = 0;
  bit ras_slot_check = 1;
  int qtr_stop = -1;
  int qtr_resume = -1;
  int sideband_starts [$];

  // Rising edges of the divided clocks. A div_sync pulse sampled at edge N leaves the old phase through edge N, no
  // rise at N + 1, and the new phase from N + 2.
  function automatic bit phase_edge(int edge_index, int period);
    int base;
    if (edge_index == phase_load_edge + 1) return 0;
    base = edge_index <= phase_load_edge ? earlier_common_edge : common_edge;
    return ((edge_index - base) % period + period) % period == 0;
  endfunction

  function automatic bit half_edge(int edge_index);
    return phase_edge(edge_index, 2);
  endfunction

  function automatic bit qtr_edge(int edge_index);
    return phase_edge(edge_index, 4);
  endfunction

  // The first ck_half or ck_qtr edge at or after a ck_mem edge
  function automatic int next_half_edge(int edge_index);
    while (!half_edge(edge_index)) edge_index++;
    return edge_index;
  endfunction

  function automatic int next_qtr_edge(int edge_index);
    while (!qtr_edge(edge_index)) edge_index++;
    return edge_index;
  endfunction

  function automatic bit between(int edge_index, int first, int last);
    return first >= 0 && edge_index >= first && edge_index < last;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at ck_mem edge %0d: %s", cycle, message);
    if (errors >= MOST_ERRORS && !finished) begin
      finished = 1;
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Seeded generator, so that runs repeat whatever the simulator's own seed
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic stripe_data_t random_stripe();
    stripe_data_t value;
    for (int part = 0; part < 32; part++) value[32 * part +: 32] = random32();
    return value;
  endfunction

  function automatic logic [287:0] random_word();
    logic [287:0] value;
    for (int part = 0; part < 9; part++) value[32 * part +: 32] = random32();
    return value;
  endfunction

  // Mix a few numbers into 32 bits
  function automatic logic [31:0] mix(int unsigned a, int unsigned b, int unsigned c);
    logic [31:0] value;
    value = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D;
    value ^= value >> 15;
    value *= 32'h2C1B3C6D;
    value ^= value >> 12;
    return value;
  endfunction

  // Contents of a stripe that was never written
  function automatic stripe_data_t initial_data(int channel, logic [29:0] address);
    stripe_data_t value;
    for (int part = 0; part < 32; part++) value[32 * part +: 32] = mix(channel + 1, address, part);
    return value;
  endfunction

  function automatic stripe_t encode_stripe(stripe_data_t data);
    stripe_t stripe;
    for (int word = 0; word < 4; word++) stripe[288 * word +: 288] = encode_word(data[256 * word +: 256]);
    return stripe;
  endfunction

  function automatic stripe_data_t stripe_data(stripe_t stripe);
    stripe_data_t data;
    for (int word = 0; word < 4; word++) data[256 * word +: 256] = data_of(stripe[288 * word +: 288]);
    return data;
  endfunction

  function automatic string op_name(logic [1:0] op);
    case (op)
      REF_READ: return "READ";
      REF_WRITE: return "WRITE";
      REF_RETRY: return "RETRY";
      default: return "CONFIG";
    endcase
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      REF_CLEAN: return "CLEAN";
      REF_CORRECTED: return "CORRECTED";
      REF_POISON: return "POISON";
      default: return "FORWARDED";
    endcase
  endfunction

  function automatic int count_ones(logic [31:0] value);
    int total;
    total = 0;
    for (int index = 0; index < 32; index++) total += int'(value[index]);
    return total;
  endfunction

  typedef class phy_read;

  // One memory-controller command and what is known of it
  class command;
    int id;
    logic [1:0] op;
    logic [29:0] address;
    logic [7:0] tag;
    stripe_data_t data;
    logic [63:0] packet;
    int data_delay;
    int delay_before;
    int word_gap;
    bit hold_data;
    int accept_edge;
    stripe_data_t expected;
    logic [17:0] lane_map;
    command newest_write;
    phy_read served;
    int words;
    int first_word_edge;
    bit lost;
    int lost_edge;
    int issue_edge;
    bit written;
    int words_sent;
    int first_data_edge;
    int data_edge;

    function new(logic [1:0] op, logic [29:0] address);
      this.id = -1;
      this.op = op;
      this.address = address;
      this.tag = 8'h00;
      this.data = '0;
      this.packet = '0;
      this.data_delay = 0;
      this.delay_before = 0;
      this.word_gap = 0;
      this.hold_data = 0;
      this.accept_edge = -1;
      this.expected = '0;
      this.lane_map = '0;
      this.newest_write = null;
      this.served = null;
      this.words = 0;
      this.first_word_edge = -1;
      this.lost = 0;
      this.lost_edge = -1;
      this.issue_edge = -1;
      this.written = 0;
      this.words_sent = 0;
      this.first_data_edge = -1;
      this.data_edge = -1;
    endfunction
  endclass

  // One PHY read command and the stripe returned for it
  class phy_read;
    int launch_edge;
    logic [29:0] address;
    int kind;
    command owner;
    logic [17:0] lane_map;
    stripe_t raw;
    stripe_t clean;
    bit returned;
    word_result_t results [4];
    bit answered;
    bit ambiguous;

    function new(int launch_edge, logic [29:0] address, int kind, command owner, logic [17:0] lane_map);
      this.launch_edge = launch_edge;
      this.address = address;
      this.kind = kind;
      this.owner = owner;
      this.lane_map = lane_map;
      this.raw = '0;
      this.clean = '0;
      this.returned = 0;
      this.answered = 0;
      this.ambiguous = 0;
    endfunction
  endclass

  // A stripe with an uncorrectable beat, as the sideband must report it
  class failure;
    int kind;
    logic [29:0] address;
    logic [7:0] beats;
    stripe_t raw;
    logic [7:0] flags;
    int predicted_slot;
    int edge_seen;
    int accept_edge;
    bit either_kind;
    bit park_reset;

    function new(int kind, logic [29:0] address, logic [7:0] beats, stripe_t raw, int edge_seen);
      this.kind = kind;
      this.address = address;
      this.beats = beats;
      this.raw = raw;
      this.flags = beats;
      this.predicted_slot = -1;
      this.edge_seen = edge_seen;
      this.accept_edge = edge_seen;
      this.either_kind = 0;
      this.park_reset = 0;
    endfunction
  endclass

  // Everything the bench knows of one channel
  class channel_env;
    int channel;

    // Memory-controller stimulus
    command to_send [$];
    command data_owners [$];
    command held [$];
    command first_access;
    bit data_lost;
    int gap_percent;
    int data_gap_percent;
    int next_tag;
    int tag_free_edge [256];

    // PHY behaviour
    int phy_latency;
    logic [17:0] dead_lanes;
    stripe_t error_mask [logic [29:0]];

    // Expected state. memory holds the last WRITE accepted to each stripe, and issued_memory the last one whose
    // PHY write command was issued, which is what the DRAM holds once the WRITEs still pending are lost.
    int next_id;
    stripe_data_t memory [logic [29:0]];
    stripe_data_t issued_memory [logic [29:0]];
    command newest_write [logic [29:0]];
    logic [17:0] lane_map_now;
    logic [31:0] scrub_interval_now;
    logic [29:0] patrol_next;
    int last_patrol_edge;
    int patrol_count;
    int longest_patrol_gap;
    int scrub_stop_edge;

    // Commands in flight
    command by_tag [int];
    command writes_waiting [$];
    command writes_issued [$];
    command reads_waiting [$];
    command retries_open [$];
    phy_read dram_reads [$];
    phy_read by_launch [int];
    bit keep_returns;
    phy_read returns [$];
    command configs [$];
    command retries_log [$];
    int open_tag;
    int open_edge;

    // Windows of the last reset, in ck_mem edges: no command or write word accepted, no PHY command started, and no
    // host word on mc_rd
    int accept_stop;
    int accept_resume;
    int issue_stop;
    int issue_resume;
    int read_stop;
    int read_resume;

    // Transfers between clocks, by the edge at which each started
    int read_starts [$];
    int write_starts [$];
    int forward_starts [$];

    // Sideband expectations
    failure failures [$];
    int failures_next;
    int failures_skipped;
    int dropped_reported;
    int dropped_fields [$];
    bit dropped_saturated;
    longint corrected_expected;
    longint corrected_reported;
    bit slot_busy [64];
    stripe_t slot_raw [64];
    logic [7:0] slot_flags [64];
    bit slot_known [64];
    bit predicted_busy [64];
    bit release_after_dump [64];
    int release_edge [64];
    int staging_slot;
    int dump_requests [$];
    int dumps_done;
    int dumps_refused;
    int dumps_lost;
    bit sideband_reset;
    int drop_slack;
    longint corrected_slack;
    int uncorrectable_records;
    int not_parked;
    int parked_across_reset;

    // Figures
    int read_window_words;
    int write_window_words;
    int window_start;
    int window_end;
    int last_read_edge;
    int last_write_edge;
    int status_count [4];
    int max_latency;
    int latency_samples;
    int latency_by_phase [2];
    bit measure_latency;

    function new(int channel);
      this.channel = channel;
      this.first_access = null;
      this.data_lost = 0;
      this.gap_percent = 0;
      this.data_gap_percent = 0;
      this.next_tag = 0;
      foreach (this.tag_free_edge[index]) this.tag_free_edge[index] = 0;
      this.phy_latency = 12;
      this.dead_lanes = '0;
      this.next_id = 0;
      this.lane_map_now = '0;
      this.scrub_interval_now = '0;
      this.patrol_next = '0;
      this.last_patrol_edge = -1;
      this.patrol_count = 0;
      this.longest_patrol_gap = 0;
      this.scrub_stop_edge = -1000;
      this.keep_returns = 0;
      this.open_tag = -1;
      this.open_edge = 0;
      this.accept_stop = -1;
      this.accept_resume = -1;
      this.issue_stop = -1;
      this.issue_resume = -1;
      this.read_stop = -1;
      this.read_resume = -1;
      this.failures_next = 0;
      this.failures_skipped = 0;
      this.dropped_reported = 0;
      this.dropped_saturated = 0;
      this.corrected_expected = 0;
      this.corrected_reported = 0;
      foreach (this.slot_busy[slot]) begin
        this.slot_busy[slot] = 0;
        this.slot_raw[slot] = '0;
        this.slot_flags[slot] = '0;
        this.slot_known[slot] = 0;
        this.predicted_busy[slot] = 0;
        this.release_after_dump[slot] = 0;
        this.release_edge[slot] = -1;
      end
      this.staging_slot = 0;
      this.dumps_done = 0;
      this.dumps_refused = 0;
      this.dumps_lost = 0;
      this.sideband_reset = 0;
      this.drop_slack = 0;
      this.corrected_slack = 0;
      this.uncorrectable_records = 0;
      this.not_parked = 0;
      this.parked_across_reset = 0;
      this.read_window_words = 0;
      this.write_window_words = 0;
      this.window_start = -1;
      this.window_end = -1;
      this.last_read_edge = -1;
      this.last_write_edge = -1;
      foreach (this.status_count[index]) this.status_count[index] = 0;
      this.max_latency = 0;
      this.latency_samples = 0;
      this.latency_by_phase[0] = 0;
      this.latency_by_phase[1] = 0;
      this.measure_latency = 0;
    endfunction

    function string name();
      return $sformatf("channel %0d", channel);
    endfunction

    // Queue commands for the memory controller
    function command read(logic [29:0] address);
      command item = new(REF_READ, address);
      to_send.push_back(item);
      return item;
    endfunction

    function command retry(logic [29:0] address);
      command item = new(REF_RETRY, address);
      to_send.push_back(item);
      return item;
    endfunction

    function command write(logic [29:0] address, stripe_data_t data, int data_delay = 0, bit hold_data = 0);
      command item = new(REF_WRITE, address);
      item.data = data;
      item.data_delay = data_delay;
      item.hold_data = hold_data;
      if (hold_data) held.push_back(item);
      to_send.push_back(item);
      return item;
    endfunction

    function command configure(logic [3:0] opcode, logic [31:0] value, int data_delay = 0);
      command item = new(REF_CONFIG, '0);
      item.packet = {value, 28'd0, opcode};
      item.data = {960'd0, item.packet};
      item.data_delay = data_delay;
      to_send.push_back(item);
      return item;
    endfunction

    function void release_data();
      foreach (held[index]) held[index].hold_data = 0;
      held.delete();
    endfunction

    // Pick a tag that no read in flight holds
    function bit take_tag(int edge_index, output logic [7:0] tag);
      for (int step = 0; step < 256; step++) begin
        int candidate = (next_tag + step) % 256;
        if (!by_tag.exists(candidate) && tag_free_edge[candidate] <= edge_index) begin
          tag = 8'(candidate);
          next_tag = (candidate + 1) % 256;
          return 1;
        end
      end
      tag = 8'h00;
      return 0;
    endfunction

    // Stored stripe as the bench expects it
    function stripe_data_t expected_memory(logic [29:0] address);
      if (memory.exists(address)) return memory[address];
      return initial_data(channel, address);
    endfunction

    // Raw stripe as the PHY returns it, with the injected faults
    function stripe_t corrupt(logic [29:0] address, stripe_t clean);
      stripe_t raw;
      raw = clean;
      if (error_mask.exists(address)) raw ^= error_mask[address];
      for (int word = 0; word < 4; word++)
        for (int lane = 0; lane < 18; lane++)
          if (dead_lanes[lane]) raw[288 * word + 16 * lane +: 16] = 16'(mix(address, 100 * word + lane, 7 + channel));
      return raw;
    endfunction

    function bit in_window(int edge_index);
      return edge_index >= window_start && edge_index < window_end;
    endfunction

    function bit no_accept(int edge_index);
      return between(edge_index, accept_stop, accept_resume);
    endfunction

    function bit no_issue(int edge_index);
      return between(edge_index, issue_stop, issue_resume);
    endfunction

    function bit no_read(int edge_index);
      return between(edge_index, read_stop, read_resume);
    endfunction

    // Command taken at a ck_half edge
    function void accept(command item, int edge_index);
      item.id = next_id++;
      item.accept_edge = edge_index;
      if (trace) $display("trace %0d: %s accepted %s %h tag %0d", edge_index, name(), op_name(item.op), item.address, item.tag);
      if (no_accept(edge_index)) fail($sformatf("%s accepted %s %h during reset", name(), op_name(item.op), item.address));
      case (item.op)
        REF_READ: begin
          item.expected = expected_memory(item.address);
          item.lane_map = lane_map_now;
          by_tag[item.tag] = item;
          reads_waiting.push_back(item);
        end
        REF_RETRY: begin
          item.expected = expected_memory(item.address);
          item.lane_map = lane_map_now;
          if (newest_write.exists(item.address)) item.newest_write = newest_write[item.address];
          if (keep_returns) retries_log.push_back(item);
          if (item.newest_write != null) begin
            if (item.newest_write.issue_edge < 0) forward_starts.push_back(edge_index);
          end
          by_tag[item.tag] = item;
          retries_open.push_back(item);
        end
        REF_WRITE: begin
          memory[item.address] = item.data;
          newest_write[item.address] = item;
          writes_waiting.push_back(item);
          data_owners.push_back(item);
        end
        default: begin
          data_owners.push_back(item);
          if (keep_returns) configs.push_back(item);
          apply_config(item.packet, edge_index);
        end
      endcase
    endfunction

    // Settings as the commands after a CONFIG see them
    function void apply_config(logic [63:0] packet, int edge_index);
      int slot;
      slot = int'(packet[37:32]);
      case (packet[3:0])
        4'd1: lane_map_now = packet[49:32];
        4'd2: begin
          if (packet[63:32] == 0 && scrub_interval_now != 0) scrub_stop_edge = edge_index;
          scrub_interval_now = packet[63:32];
          last_patrol_edge = -1;
        end
        4'd3: dump_requests.push_back(slot);
        4'd4: begin
          if (trace) $display("trace %0d: %s release of slot %0d", edge_index, name(), slot);

          // A release of a slot with a dump still to come waits for the DUMP record, so the dump returns what
          // was parked
          if (slot_known[slot] && slot inside {dump_requests}) begin
            release_after_dump[slot] = 1;
          end else begin
            release_edge[slot] = edge_index;
            slot_busy[slot] = 0;
            slot_known[slot] = 0;
            predicted_busy[slot] = 0;
            if (staging_slot < 0) staging_slot = lowest_free();
          end
        end
        default: ;
      endcase
    endfunction

    function int lowest_free();
      for (int slot = 0; slot < 64; slot++) if (!predicted_busy[slot]) return slot;
      return -1;
    endfunction

    // Whether a WRITE was pending when a RETRY was accepted: 1 yes, 0 no, -1 either
    function int was_pending(command item);
      command write_item = item.newest_write;
      if (write_item == null) return 0;
      if (write_item.issue_edge < 0) return 1;
      if (write_item.issue_edge == item.accept_edge) return -1;
      return write_item.issue_edge > item.accept_edge ? 1 : 0;
    endfunction

    // PHY command seen on the port
    function void note_phy_command(bit is_write, logic [29:0] address, int edge_index);
      phy_read request;
      bit ambiguous_pair;
      ambiguous_pair = 0;
      if (no_issue(edge_index)) fail($sformatf("%s started a PHY %s command during reset", name(), is_write ? "write" : "read"));
      if (trace) $display("trace %0d: %s PHY %s %h", edge_index, name(), is_write ? "write" : "read", address);
      if (is_write) begin
        last_write_edge = edge_index;
        write_starts.push_back(edge_index);
      end else begin
        last_read_edge = edge_index;
        read_starts.push_back(edge_index);
      end
      if (is_write) begin
        command item;
        if (writes_waiting.size() == 0) begin
          fail($sformatf("%s issued a PHY write to %h with no WRITE waiting", name(), address));
          return;
        end
        item = writes_waiting[0];
        if (item.address != address) begin
          fail($sformatf("%s issued a PHY write to %h, expected the oldest WRITE to %h", name(), address, item.address));
          return;
        end
        if (reads_waiting.size() > 0 && reads_waiting[0].accept_edge < item.accept_edge && !twin_served(reads_waiting[0]))
          fail($sformatf("%s issued WRITE %h ahead of READ %h accepted before it", name(), address, reads_waiting[0].address));
        if (item.words_sent < 2)
          fail($sformatf("%s issued WRITE %h before both host words arrived", name(), address));
        item.issue_edge = edge_index;
        issued_memory[address] = item.data;
        void'(writes_waiting.pop_front());
        writes_issued.push_back(item);
        return;
      end

      // Retry misses go ahead of queued READs, so a READ and a RETRY of one stripe may issue in either order. The
      // older of the two takes this PHY read, and the answer on mc_rd swaps them where the design chose otherwise.
      foreach (retries_open[index]) begin
        command item = retries_open[index];
        if (item.served == null && item.address == address && was_pending(item) != 1) begin
          bit pair;
          pair = reads_waiting.size() > 0 && reads_waiting[0].address == address;
          if (pair && reads_waiting[0].accept_edge < item.accept_edge &&
              (writes_waiting.size() == 0 || writes_waiting[0].accept_edge > reads_waiting[0].accept_edge)) begin
            ambiguous_pair = 1;
            break;
          end
          request = new(edge_index, address, 1, item, item.lane_map);
          request.ambiguous = pair || twin_served(item);
          item.served = request;
          check_retry_turn(index, edge_index);
          break;
        end
      end
      if (request == null && reads_waiting.size() > 0 && reads_waiting[0].address == address) begin
        command item = reads_waiting.pop_front();
        if (writes_waiting.size() > 0 && writes_waiting[0].accept_edge < item.accept_edge)
          fail($sformatf("%s issued READ %h ahead of WRITE %h accepted before it", name(), address, writes_waiting[0].address));
        request = new(edge_index, address, 0, item, item.lane_map);
        request.ambiguous = ambiguous_pair || twin_served(item);
        item.served = request;
      end
      if (request == null && (scrub_interval_now != 0 || edge_index < scrub_stop_edge + 400) &&
          (reads_waiting.size() == 0 || reads_waiting[0].address != address)) begin
        request = new(edge_index, address, 2, null, lane_map_now);
        if (address != patrol_next) fail($sformatf("%s patrol read of %h, expected the patrol address %h", name(), address, patrol_next));
        patrol_next = address;

        // Half the interval in ck_half cycles is the interval in ck_mem cycles
        if (last_patrol_edge >= 0 && scrub_interval_now != 0 && edge_index - last_patrol_edge < int'(scrub_interval_now))
          fail($sformatf("%s patrol read after %0d ck_mem cycles, interval %0d ck_half", name(), edge_index - last_patrol_edge, scrub_interval_now));
        if (last_patrol_edge >= 0 && edge_index - last_patrol_edge > longest_patrol_gap) longest_patrol_gap = edge_index - last_patrol_edge;
        last_patrol_edge = edge_index;
        patrol_next++;
        patrol_count++;
      end
      if (request == null) begin
        string waiting;
        waiting = reads_waiting.size() > 0 ? $sformatf("oldest READ %h", reads_waiting[0].address) : "no READ waiting";
        foreach (retries_open[index]) waiting = {waiting, $sformatf(", RETRY %h accepted at %0d", retries_open[index].address, retries_open[index].accept_edge)};
        if (issue_stop >= 0) waiting = {waiting, $sformatf(", last reset %0d to %0d", issue_stop, issue_resume)};
        fail($sformatf("%s issued an unexpected PHY read of %h (%s, patrol next %h)", name(), address, waiting, patrol_next));
        request = new(edge_index, address, 3, null, lane_map_now);
      end
      if (request.owner != null) dram_reads.push_back(request);
      by_launch[edge_index] = request;
    endfunction

    // Whether a PHY read given to the other command of a READ and RETRY pair may have been this one's
    function bit twin_served(command item);
      foreach (dram_reads[index]) begin
        command owner = dram_reads[index].owner;
        if (owner != item && owner.address == item.address && owner.op != item.op && owner.words == 0) return 1;
      end
      return 0;
    endfunction

    // Give an answered command the oldest PHY read of its stripe that the bench gave to its READ or RETRY twin
    function void take_twin_read(command item);
      phy_read taken;
      command other;
      if (item.op == REF_RETRY && item.served == null && was_pending(item) == 1) return;
      if (item.served != null && dram_reads.size() > 0 && dram_reads[0] == item.served) return;
      foreach (dram_reads[index]) begin
        if (dram_reads[index] == item.served) return;
        if (dram_reads[index].owner.address == item.address && dram_reads[index].owner.words == 0 && dram_reads[index].owner != item) begin
          taken = dram_reads[index];
          break;
        end
      end
      if (taken == null) return;
      other = taken.owner;
      if (item.served != null) begin
        other.served = item.served;
        other.served.owner = other;
      end else begin
        int place;
        other.served = null;

        // Put the READ back in acceptance order, since a READ put back by an earlier swap may still wait
        if (other.op == REF_READ) begin
          place = 0;
          while (place < reads_waiting.size() && reads_waiting[place].id < other.id) place++;
          reads_waiting.insert(place, other);
        end
      end
      if (item.op == REF_READ) reads_waiting = reads_waiting.find(waiting) with (waiting != item);
      item.served = taken;
      taken.owner = item;
      taken.kind = item.op == REF_RETRY ? 1 : 0;
    endfunction

    // Retry misses go to the DRAM in acceptance order
    function void check_retry_turn(int position, int edge_index);
      for (int index = 0; index < position; index++) begin
        command earlier = retries_open[index];
        if (earlier.lost) continue;
        if (earlier.served == null && was_pending(earlier) == 0 && !twin_served(earlier)) begin
          fail($sformatf("%s RETRY %h went to the DRAM ahead of RETRY %h accepted before it", name(),
                         retries_open[position].address, earlier.address));
        end
      end
    endfunction

    // Stripe returned by the PHY model, raw and as stored
    function void note_phy_return(int launch_edge, stripe_t raw, stripe_t clean, int edge_index);
      phy_read request;
      logic [7:0] beats;
      int corrected;
      if (!by_launch.exists(launch_edge)) return;
      request = by_launch[launch_edge];
      by_launch.delete(launch_edge);
      request.raw = raw;
      request.returned = 1;
      beats = '0;
      corrected = 0;
      for (int word = 0; word < 4; word++) begin
        request.results[word] = decode_word(raw[288 * word +: 288], request.lane_map);
        beats[2 * word +: 2] = request.results[word].uncorrectable;
        corrected += int'(request.results[word].corrected[0]) + int'(request.results[word].corrected[1]);
      end
      corrected_expected += corrected;

      request.clean = clean;
      if (keep_returns) returns.push_back(request);

      if (beats != 0) begin
        failure event_item = new(request.kind, request.address, beats, raw, edge_index);
        event_item.either_kind = request.ambiguous;
        if (request.owner != null) event_item.accept_edge = request.owner.accept_edge;
        if (staging_slot >= 0) begin
          event_item.predicted_slot = staging_slot;
          predicted_busy[staging_slot] = 1;
          staging_slot = lowest_free();
        end
        failures.push_back(event_item);
      end
    endfunction

    // Write data seen at the PHY
    function void note_phy_write(int launch_edge, logic [29:0] address, stripe_t words);
      command item;
      if (writes_issued.size() == 0 || writes_issued[0].issue_edge != launch_edge) begin
        fail($sformatf("%s PHY write data with no matching command", name()));
        return;
      end
      item = writes_issued.pop_front();
      item.written = 1;
      for (int word = 0; word < 4; word++) begin
        if (!is_codeword(words[288 * word +: 288]))
          fail($sformatf("%s PHY write %h word %0d is not a codeword", name(), address, word));
        if (data_of(words[288 * word +: 288]) != item.data[256 * word +: 256])
          fail($sformatf("%s PHY write %h word %0d carries %h, expected %h", name(), address, word,
                         data_of(words[288 * word +: 288]), item.data[256 * word +: 256]));
      end
    endfunction

    // Host word on mc_rd, launched at a ck_half edge
    function void note_read_word(logic [7:0] tag, logic [511:0] data, logic [1:0] status, bit last, int edge_index);
      command item;
      int word;
      logic [511:0] expected_data;
      logic [1:0] expected_status;
      int pending;
      phy_read request;

      if (trace) $display("trace %0d: %s mc_rd tag %0d status %s last %0d", edge_index, name(), tag, status_name(status), last);

      // Stripes arrive whole, low word first
      if (open_tag >= 0) begin
        if (int'(tag) != open_tag || !last || edge_index != open_edge + 2)
          fail($sformatf("%s stripe of tag %0d interrupted by tag %0d last %0d", name(), open_tag, tag, last));
        open_tag = -1;
      end else if (last) begin
        fail($sformatf("%s host word with mc_rd_last and no first word, tag %0d", name(), tag));
      end else begin
        open_tag = int'(tag);
        open_edge = edge_index;
      end

      if (!by_tag.exists(int'(tag))) begin
        fail($sformatf("%s read data for tag %0d, which has no read in flight", name(), tag));
        return;
      end
      item = by_tag[int'(tag)];
      word = item.words;
      if (word == 0 && status != REF_FORWARDED) take_twin_read(item);
      if (item.lost && edge_index > item.lost_edge)
        fail($sformatf("%s returned tag %0d of a read dropped by a reset", name(), tag));
      request = item.served;
      pending = item.op == REF_RETRY ? was_pending(item) : 0;

      if (request == null) begin
        if (item.op == REF_READ) fail($sformatf("%s answered READ %h with no PHY read", name(), item.address));
        else if (pending == 0) begin
          string history;
          history = "";
          if (item.newest_write != null) history = $sformatf(" (last WRITE accepted at %0d, issued at %0d)", item.newest_write.accept_edge,
                                                             item.newest_write.issue_edge);
          fail($sformatf("%s forwarded RETRY %h accepted at %0d with no WRITE pending then%s", name(), item.address, item.accept_edge, history));
        end
        expected_data = item.expected[512 * word +: 512];
        expected_status = REF_FORWARDED;
      end else begin
        if (pending == 1) fail($sformatf("%s sent RETRY %h to the DRAM while WRITE %h was pending", name(), item.address, item.address));
        if (!request.returned) begin
          fail($sformatf("%s answered %s %h before the PHY returned it", name(), op_name(item.op), item.address));
          expected_data = '0;
          expected_status = REF_CLEAN;
        end else begin
          // Stored data must be the last write accepted ahead of the read
          if (word == 0 && stripe_data(request.clean) != item.expected)
            fail($sformatf("%s %s %h tag %0d read stale data from the DRAM", name(), op_name(item.op), item.address, tag));
          expected_data = {request.results[2 * word + 1].data, request.results[2 * word].data};
          expected_status = host_status(request.results[2 * word], request.results[2 * word + 1]);
        end
      end

      if (status != expected_status)
        fail($sformatf("%s %s %h tag %0d word %0d status %s, expected %s", name(), op_name(item.op), item.address, tag, word,
                       status_name(status), status_name(expected_status)));
      if (data != expected_data)
        fail($sformatf("%s %s %h tag %0d word %0d data %h, expected %h", name(), op_name(item.op), item.address, tag, word,
                       data, expected_data));
      if (last != (word == 1)) fail($sformatf("%s tag %0d word %0d with mc_rd_last %0d", name(), tag, word, last));

      // Latency from the PHY pins, first PHY word of each host word
      if (request != null && measure_latency) begin
        int sampled = request.launch_edge + phy_latency + 2 * word;
        int latency = edge_index - sampled;
        if (latency > max_latency) max_latency = latency;
        latency_samples++;
        if (latency > latency_by_phase[sampled % 2]) latency_by_phase[sampled % 2] = latency;
      end

      if (in_window(edge_index)) read_window_words++;
      status_count[status]++;
      item.words++;
      if (item.words < 2) begin
        item.first_word_edge = edge_index;
        return;
      end

      // Stripe complete
      by_tag.delete(int'(tag));
      if (request != null) begin
        request.answered = 1;
        if (dram_reads.size() > 0 && dram_reads[0] != request) begin
          fail($sformatf("%s %s %h returned out of issue order", name(), op_name(item.op), item.address));
          foreach (dram_reads[index]) if (dram_reads[index] == request) begin
            dram_reads.delete(index);
            break;
          end
        end else if (dram_reads.size() > 0) begin
          void'(dram_reads.pop_front());
        end
      end
      // Retire the retry; retries may be answered in any order, each with its own data
      if (item.op == REF_RETRY) begin
        foreach (retries_open[index]) if (retries_open[index] == item) begin
          retries_open.delete(index);
          break;
        end
      end
    endfunction

    // A reset of the ck_half domain loses every command in flight. Call it once no command can be accepted or
    // issued any more.
    function void mark_lost(int until_edge);
      foreach (by_tag[tag]) begin
        by_tag[tag].lost = 1;
        by_tag[tag].lost_edge = until_edge;
      end
      foreach (writes_waiting[index]) begin
        writes_waiting[index].lost = 1;
        writes_waiting[index].lost_edge = until_edge;
      end
      data_owners.delete();
      data_lost = 1;
    endfunction

    // Forget the lost commands once the reset has taken hold
    function void purge(int edge_index);
      int tags [$];
      foreach (by_tag[tag]) if (by_tag[tag].lost) tags.push_back(tag);
      foreach (tags[index]) begin
        by_tag.delete(tags[index]);
        tag_free_edge[tags[index]] = edge_index + 1000;
      end
      writes_waiting = writes_waiting.find(item) with (!item.lost);
      reads_waiting = reads_waiting.find(item) with (!item.lost);
      retries_open = retries_open.find(item) with (!item.lost);
      dram_reads = dram_reads.find(request) with (!request.owner.lost);
      open_tag = -1;
    endfunction

    // Forget transfers that started before an edge
    function void forget_starts(int first_kept);
      while (read_starts.size() > 0 && read_starts[0] < first_kept) void'(read_starts.pop_front());
      while (write_starts.size() > 0 && write_starts[0] < first_kept) void'(write_starts.pop_front());
      while (forward_starts.size() > 0 && forward_starts[0] < first_kept) void'(forward_starts.pop_front());
    endfunction

    // WRITEs lost before their PHY command leave each stripe with the last WRITE that was issued
    function void drop_pending_writes();
      memory = issued_memory;
      newest_write.delete();
    endfunction

    // First word of a record of this channel. Its dropped count counts once the word has been transferred, even
    // if rst_qtr_n then empties the rest of the record.
    function void note_first_word(logic [31:0] word);
      int dropped;
      dropped = int'(word[25:22]);
      dropped_reported += dropped;
      if (dropped != 0) dropped_fields.push_back(dropped);
      if (dropped == 15) dropped_saturated = 1;
    endfunction

    // Sideband record of this channel
    function void note_record(logic [31:0] words [$]);
      logic [2:0] kind;
      kind = words[0][30:28];
      case (kind)
        3'd0: note_failure_record(words);
        3'd1: corrected_reported += longint'(words[1][30:0]);
        3'd2: note_dump_record(words);
        default: fail($sformatf("%s sideband record of unknown type %0d", name(), kind));
      endcase
    endfunction

    function void note_failure_record(logic [31:0] words [$]);
      int kind;
      logic [7:0] beats;
      bit parked;
      int slot;
      logic [29:0] address;
      int found;
      failure event_item;
      kind = int'(words[0][21:20]);
      beats = words[0][19:12];
      parked = words[0][11];
      slot = int'(words[0][10:5]);
      address = words[1][29:0];
      uncorrectable_records++;
      found = -1;
      for (int index = failures_next; index < failures.size(); index++) begin
        if (failures[index].address == address && failures[index].beats == beats && (failures[index].kind == kind ||
            failures[index].either_kind && kind < 2 && failures[index].kind < 2)) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("%s UNCORR record kind %0d address %h beats %b matches no failed stripe", name(), kind, address, beats));
        return;
      end
      failures_skipped += found - failures_next;
      failures_next = found + 1;
      event_item = failures[found];

      // A record queued across rst_mem_n either keeps its slot busy or reports its stripe as not parked
      if (event_item.park_reset) begin
        if (trace) $display("trace %0d: %s UNCORR %h across rst_mem_n parked %0d slot %0d", cycle, name(), address, parked, slot);
        if (!parked) begin
          not_parked++;
          return;
        end
        parked_across_reset++;
        if (ras_slot_check && slot_busy[slot])
          fail($sformatf("%s kept slot %0d for %h across rst_mem_n, which already holds %h", name(), slot, address,
                         stripe_data(slot_raw[slot])));
        slot_busy[slot] = 1;
        slot_known[slot] = 1;
        slot_raw[slot] = event_item.raw;
        slot_flags[slot] = event_item.flags;
        return;
      end
      if (ras_exact_slots && (parked != (event_item.predicted_slot >= 0) || (parked && slot != event_item.predicted_slot)))
        fail($sformatf("%s UNCORR %h parked %0d slot %0d, expected parked %0d slot %0d", name(), address, parked, slot,
                       event_item.predicted_slot >= 0, event_item.predicted_slot));
      if (!parked) not_parked++;
      if (trace) $display("trace %0d: %s UNCORR %h kind %0d beats %b parked %0d slot %0d", cycle, name(), address, kind, beats, parked, slot);
      // A release accepted after the failed read frees this parking once the read has finished
      if (parked && release_edge[slot] > event_item.accept_edge) begin
        slot_busy[slot] = 0;
        slot_known[slot] = 0;
      end else if (parked) begin
        if (ras_slot_check && slot_busy[slot])
          fail($sformatf("%s parked %h in slot %0d, which still holds %h", name(), address, slot, stripe_data(slot_raw[slot])));
        slot_busy[slot] = 1;
        slot_known[slot] = 1;
        slot_raw[slot] = event_item.raw;
        slot_flags[slot] = event_item.flags;
      end
    endfunction

    // Free a slot whose release waited for its DUMP record
    function void finish_release(int slot);
      if (!release_after_dump[slot]) return;
      release_after_dump[slot] = 0;
      release_edge[slot] = cycle;
      slot_busy[slot] = 0;
      slot_known[slot] = 0;
      predicted_busy[slot] = 0;
      if (staging_slot < 0) staging_slot = lowest_free();
    endfunction

    function void note_dump_record(logic [31:0] words [$]);
      bit refused;
      int slot;
      refused = words[0][21];
      slot = int'(words[0][10:5]);
      // A request whose record found the queue full leaves no record, only a count
      while (dump_requests.size() > 0 && dump_requests[0] != slot) begin
        dumps_lost++;
        finish_release(dump_requests.pop_front());
      end
      if (dump_requests.size() == 0) begin
        fail($sformatf("%s DUMP record for slot %0d with no dump requested", name(), slot));
        return;
      end
      void'(dump_requests.pop_front());
      if (refused) begin
        dumps_refused++;
        finish_release(slot);
        return;
      end
      dumps_done++;
      if (words.size() != 41) begin
        fail($sformatf("%s DUMP record of %0d words", name(), words.size()));
        return;
      end
      for (int row = 0; row < 4; row++) begin
        logic [289:0] bits;
        logic [289:0] expected_bits;
        for (int part = 0; part < 10; part++) begin
          logic [31:0] word_value = words[1 + 10 * row + part];
          if (int'(word_value[30:29]) != row) fail($sformatf("%s DUMP word %0d names row %0d", name(), 10 * row + part, word_value[30:29]));
          if (part < 9) bits[29 * part +: 29] = word_value[28:0];
          else bits[289:261] = word_value[28:0];
        end
        expected_bits = {slot_flags[slot][2 * row +: 2], slot_raw[slot][288 * row +: 288]};
        if (slot_known[slot] && bits != expected_bits)
          fail($sformatf("%s DUMP slot %0d row %0d is %h, expected %h", name(), slot, row, bits, expected_bits));
      end
      finish_release(slot);
    endfunction

    // Sideband accounts once everything has drained. Every UNCORR or DUMP record that never left must be counted
    // as dropped. rst_qtr_n also counts each CORR record that it empties, and every such record held at least one
    // corrected beat. A ck_half clear may discard counts and corrected beats not yet sent, up to the slacks.
    function void check_sideband(bit exact_drops, bit exact_corrected);
      int unseen;
      int unexplained;
      longint beats_lost;
      unseen = failures.size() - failures_next + dumps_lost + dump_requests.size();
      unexplained = dropped_reported - failures_skipped - unseen;
      beats_lost = corrected_expected - corrected_reported - corrected_slack;
      if (exact_drops && (dumps_lost > 0 || dump_requests.size() > 0))
        fail($sformatf("%s %0d dump requests were not answered", name(), dumps_lost + dump_requests.size()));
      if (exact_drops && !dropped_saturated && unexplained + drop_slack < 0)
        fail($sformatf("%s sideband reported %0d events dropped, %0d were not seen", name(), dropped_reported, failures_skipped + unseen));
      if (!dropped_saturated && unexplained > 0 && !sideband_reset)
        fail($sformatf("%s sideband reported %0d events dropped, only %0d were not seen", name(), dropped_reported, failures_skipped + unseen));
      if (exact_drops && !dropped_saturated && sideband_reset && unexplained > 0 && unexplained > beats_lost)
        fail($sformatf("%s sideband counted %0d emptied CORR records, which can hold at most %0d lost corrected beats", name(),
                       unexplained, beats_lost));
      if (exact_drops && !dropped_saturated && sideband_reset && beats_lost > 0 && unexplained + drop_slack < 1)
        fail($sformatf("%s lost %0d corrected beats to rst_qtr_n with no CORR record counted as dropped", name(), beats_lost));
      if (exact_corrected && !sideband_reset && beats_lost > 0)
        fail($sformatf("%s CORR records count %0d corrected beats, expected %0d", name(), corrected_reported, corrected_expected));
      if (corrected_reported > corrected_expected)
        fail($sformatf("%s CORR records count %0d corrected beats, only %0d were corrected", name(), corrected_reported, corrected_expected));
      $display("%s sideband: %0d UNCORR records, %0d dropped reported, %0d not seen, %0d of %0d corrected beats reported",
               name(), uncorrectable_records, dropped_reported, failures_skipped + unseen, corrected_reported, corrected_expected);
    endfunction

    // A ck_half clear discards the dropped count and the corrected beats not yet sent
    function void note_half_clear();
      drop_slack += failures.size() - failures_next + dump_requests.size();
      corrected_slack = corrected_expected - corrected_reported;
    endfunction

    // Restart the sideband accounts
    function void clear_sideband();
      failures.delete();
      failures_next = 0;
      failures_skipped = 0;
      dropped_reported = 0;
      dropped_fields.delete();
      dropped_saturated = 0;
      corrected_expected = 0;
      corrected_reported = 0;
      dump_requests.delete();
      dumps_lost = 0;
      sideband_reset = 0;
      drop_slack = 0;
      corrected_slack = 0;
    endfunction

    // Park slots freed by a reset of the ck_mem domain. A slot with a dump still to come keeps its stripe until
    // that DUMP record, and is freed then.
    function void clear_slots();
      for (int index = failures_next; index < failures.size(); index++) failures[index].park_reset = 1;
      foreach (slot_busy[slot]) begin
        if (slot_known[slot] && slot inside {dump_requests}) begin
          release_after_dump[slot] = 1;
          continue;
        end
        slot_busy[slot] = 0;
        slot_known[slot] = 0;
        predicted_busy[slot] = 0;
      end
      staging_slot = lowest_free();
    endfunction

    function bit idle();
      return to_send.size() == 0 && data_owners.size() == 0 && by_tag.size() == 0 && writes_waiting.size() == 0 &&
             writes_issued.size() == 0 && by_launch.size() == 0;
    endfunction

    function void describe();
      $display("  %s: to send %0d, data owed %0d, reads in flight %0d, writes waiting %0d, writes issued %0d, PHY reads %0d",
               name(), to_send.size(), data_owners.size(), by_tag.size(), writes_waiting.size(), writes_issued.size(), by_launch.size());
      foreach (by_tag[tag]) begin
        string state;
        state = "no PHY read";
        if (by_tag[tag].served != null) state = "PHY read issued";
        $display("    %s %h tag %0d accepted at %0d, %0d words, %s", op_name(by_tag[tag].op), by_tag[tag].address, tag,
                 by_tag[tag].accept_edge, by_tag[tag].words, state);
      end
      foreach (writes_waiting[index]) $display("    WRITE %h accepted at %0d, %0d host words sent", writes_waiting[index].address,
                                               writes_waiting[index].accept_edge, writes_waiting[index].words_sent);
    endfunction
  endclass

  channel_env envs [CHANNELS];

  // Reset ports, as bits of a mask
  localparam int RESET_MEM = 1;
  localparam int RESET_HALF = 2;
  localparam int RESET_QTR = 4;
  localparam int RESET_ALL = 7;

  // Start the windows of a reset whose ports fell before ck_mem edge fall
  function automatic void start_reset_windows(int which, int fall);
    int half_fall;
    int accept_stop;
    int issue_stop;
    half_fall = next_half_edge(fall);
    accept_stop = 1 << 30;
    issue_stop = 1 << 30;
    if (which & RESET_MEM) begin
      accept_stop = fall + MEM_LAST_ACCEPT;
      issue_stop = fall + MEM_LAST_ISSUE;
    end
    if ((which & RESET_HALF) && half_fall + 2 * HALF_LAST_ACCEPT < accept_stop) accept_stop = half_fall + 2 * HALF_LAST_ACCEPT;
    if ((which & RESET_HALF) && half_fall + 2 * HALF_LAST_ISSUE < issue_stop) issue_stop = half_fall + 2 * HALF_LAST_ISSUE;
    foreach (envs[channel]) begin
      if (envs[channel] == null) continue;
      if (which & (RESET_MEM | RESET_HALF)) begin
        envs[channel].accept_stop = accept_stop;
        envs[channel].accept_resume = 1 << 30;
        envs[channel].issue_stop = issue_stop;
        envs[channel].issue_resume = 1 << 30;
      end
      if (which & RESET_HALF) begin
        envs[channel].read_stop = half_fall + 2 * HALF_LAST_ACCEPT;
        envs[channel].read_resume = 1 << 30;
      end
      if (which & RESET_QTR) envs[channel].sideband_reset = 1;
    end
    if (which & RESET_QTR) begin
      qtr_stop = next_qtr_edge(fall) + 4 * QTR_LAST_WORD;
      qtr_resume = 1 << 30;
    end
  endfunction

  // End them once the ports have risen, rst_mem_n and rst_half_n after mem_length ck_mem cycles and rst_qtr_n
  // after qtr_length, and settle what a ck_half clear lost
  function automatic void end_reset_windows(int which, int fall, int mem_length, int qtr_length);
    int half_rise;
    half_rise = next_half_edge(fall + mem_length);
    if (which & RESET_QTR) qtr_resume = next_qtr_edge(fall + qtr_length) + 4 * (QTR_FIRST_WORD - 1);
    foreach (envs[channel]) begin
      channel_env env;
      env = envs[channel];
      if (env == null) continue;
      if (which & (RESET_MEM | RESET_HALF)) begin
        env.accept_resume = 0;
        env.issue_resume = 0;
        if (which & RESET_MEM) begin
          env.accept_resume = next_half_edge(fall + mem_length + MEM_FIRST_ACCEPT - 1);
          env.issue_resume = next_half_edge(fall + mem_length + MEM_FIRST_ISSUE - 1);
        end
        if ((which & RESET_HALF) && half_rise + 2 * (HALF_FIRST_ACCEPT - 1) > env.accept_resume)
          env.accept_resume = half_rise + 2 * (HALF_FIRST_ACCEPT - 1);
        if ((which & RESET_HALF) && half_rise + 2 * (HALF_FIRST_ACCEPT - 2) > env.issue_resume)
          env.issue_resume = half_rise + 2 * (HALF_FIRST_ACCEPT - 2);
      end
      if (which & RESET_HALF) begin
        env.read_resume = half_rise + 2 * (HALF_FIRST_ACCEPT - 1);
        env.purge(cycle);
        env.drop_pending_writes();
        env.note_half_clear();
      end
      if (which == RESET_ALL) begin
        env.lane_map_now = '0;
        env.scrub_interval_now = '0;
        env.patrol_next = '0;
        env.last_patrol_edge = -1;
      end
    end
  endfunction

  // The DRAM of every channel, kept by the PHY models
  stripe_t dram [CHANNELS][logic [29:0]];

  function automatic stripe_t dram_stripe(int channel, logic [29:0] address);
    if (dram[channel].exists(address)) return dram[channel][address];
    return encode_stripe(initial_data(channel, address));
  endfunction

endpackage
