// Parity update reference model

package rpu_ref_pkg;

  // engine sizes
  localparam int ENTRIES = 64;
  localparam int BANKS = 4;
  localparam int STRIPS = 64;
  localparam int DATA_BEATS = 16;
  localparam int PARITY_BEATS = 8;

  // ingress queue depths, returned as credits after reset
  localparam int CMD_DEPTH = 4;
  localparam int DAT_DEPTH = 5;
  localparam int PAR_DEPTH = 3;

  // egress credit counters saturate here
  localparam int EGRESS_CREDIT_MAX = 15;

  // reset length, and the first ingress credit after rst_n rises
  localparam int RESET_MIN_CYCLES = 8;
  localparam int RESET_CREDIT_CYCLES = 4;

  // an ingress place comes back at the earliest this many cycles after its transfer
  localparam int CMD_RETURN_CYCLES = 2;
  localparam int DAT_RETURN_CYCLES = 3;
  localparam int PAR_RETURN_CYCLES = 2;

  // a pqo_ credit pays for an acceptance this many cycles after its pulse
  localparam int PQO_CREDIT_CYCLES = 4;

  // parity beat to result beat, when accepted at once
  localparam int PQ_LATENCY = 7;
  localparam int PQ_BOUND = 8;

  // command opcodes
  localparam logic [3:0] OPCODE_UPDATE = 4'h1;
  localparam logic [3:0] OPCODE_CONFIG = 4'h2;

  // completion kinds
  localparam logic [1:0] KIND_ALLOC = 2'd0;
  localparam logic [1:0] KIND_FETCH = 2'd1;
  localparam logic [1:0] KIND_DONE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // error codes
  localparam logic [3:0] ERROR_OPCODE = 4'd1;
  localparam logic [3:0] ERROR_DATA_ENTRY = 4'd2;
  localparam logic [3:0] ERROR_DATA_ORDER = 4'd3;
  localparam logic [3:0] ERROR_PARITY_ENTRY = 4'd4;
  localparam logic [3:0] ERROR_PARITY_ORDER = 4'd5;
  localparam logic [3:0] ERROR_BANK_DUPLICATE = 4'd6;

  // error sources
  localparam logic [1:0] SOURCE_COMMAND = 2'd0;
  localparam logic [1:0] SOURCE_NEW = 2'd1;
  localparam logic [1:0] SOURCE_OLD = 2'd2;
  localparam logic [1:0] SOURCE_PARITY = 2'd3;

  typedef logic [4095:0] sector_t;

  // GF(2^8) tables, generator 2, polynomial 0x11D
  logic [7:0] gf_exp_table [510];
  int gf_log_table [256];
  bit gf_ready = 1'b0;

  function automatic void gf_build();
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < 255; i++) begin
      gf_exp_table[i] = value;
      gf_exp_table[i + 255] = value;
      gf_log_table[value] = i;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
    end
    gf_ready = 1'b1;
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    if (!gf_ready) begin
      gf_build();
    end
    if (a == 8'h00 || b == 8'h00) begin
      return 8'h00;
    end
    return gf_exp_table[gf_log_table[a] + gf_log_table[b]];
  endfunction

  function automatic logic [7:0] gf_power(input int exponent);
    if (!gf_ready) begin
      gf_build();
    end
    return gf_exp_table[exponent % 255];
  endfunction

  // scale every byte of a sector
  function automatic sector_t gf_scale(input logic [7:0] coefficient, input sector_t data);
    sector_t result;
    for (int b = 0; b < 512; b++) begin
      result[8 * b +: 8] = gf_multiply(coefficient, data[8 * b +: 8]);
    end
    return result;
  endfunction

  // check the tables against known powers of g
  function automatic string gf_self_check();
    int seen [256];
    for (int i = 0; i < 256; i++) begin
      seen[i] = 0;
    end
    for (int i = 0; i < 255; i++) begin
      seen[gf_power(i)]++;
    end
    for (int i = 1; i < 256; i++) begin
      if (seen[i] != 1) begin
        return $sformatf("g does not generate GF(2^8): %02x seen %0d times", i, seen[i]);
      end
    end
    if (gf_power(8) != 8'h1d || gf_power(9) != 8'h3a || gf_power(25) != 8'h03) begin
      return "powers of g disagree with the polynomial 0x11D";
    end
    if (gf_multiply(8'h53, 8'hca) != 8'h8f || gf_multiply(8'hff, 8'hff) != 8'he2) begin
      return "GF products disagree with the polynomial 0x11D";
    end
    return "";
  endfunction

  // command words
  function automatic logic [63:0] update_command(input logic [39:0] stripe, input logic [5:0] strip,
                                                 input logic [13:0] tag);
    return {OPCODE_UPDATE, stripe, strip, tag};
  endfunction

  function automatic logic [63:0] config_command(input logic [5:0] strip, input logic [7:0] coefficient,
                                                 input logic [63:0] filler);
    logic [63:0] word;
    word = filler;
    word[63:60] = OPCODE_CONFIG;
    word[19:14] = strip;
    word[7:0] = coefficient;
    return word;
  endfunction

  // completion fields
  function automatic logic [1:0] completion_kind(input logic [31:0] word);
    return word[31:30];
  endfunction

  function automatic int completion_entry(input logic [31:0] word);
    return int'(word[29:24]);
  endfunction

  function automatic string kind_name(input logic [1:0] kind);
    case (kind)
      KIND_ALLOC: return "ALLOC";
      KIND_FETCH: return "FETCH";
      KIND_DONE: return "DONE";
      default: return "ERROR";
    endcase
  endfunction

  // deterministic random numbers, xorshift64*
  class random_source;
    logic [63:0] state;

    function new(input logic [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 64'd0) begin
        state = 64'd1;
      end
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(input int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function sector_t sector();
      sector_t value;
      for (int i = 0; i < 64; i++) begin
        value[64 * i +: 64] = next();
      end
      return value;
    endfunction
  endclass

  // one update as the sequencer sees it
  class update_record;
    int id;
    logic [39:0] stripe;
    logic [5:0] strip;
    logic [13:0] tag;
    logic [7:0] coefficient;
    sector_t new_data;
    sector_t old_data;
    sector_t expected_p;
    sector_t expected_q;
    sector_t fetched_p;
    sector_t fetched_q;
    int entry;
    int pqo_count;
    int beats_sent [2];
    longint issue_cycle;
    longint alloc_cycle;
    longint fetch_cycle;
    longint done_cycle;
    longint last_pqo_cycle;
    longint last_parity_cycle;
    longint data_cycle [2][DATA_BEATS];
    longint parity_cycle [PARITY_BEATS];
    bit allocated;
    bit fetched;
    bit done;
    bit abandoned;
    bit incomplete;
    update_record predecessors [$];

    // faults the bench puts into this update's transfers
    int missing_beat [2];
    int duplicate_beat [2];
    int extra_beat [2];
    int parity_early_beat;
    int parity_extra_beat;
    bit parity_rotated;

    // pacing of this update's transfers
    bit parity_held;
    int data_gap [2];
    int hold_beat [2];
    int hold_cycles [2];

    function new(input int identifier);
      id = identifier;
      entry = -1;
      pqo_count = 0;
      beats_sent[0] = 0;
      beats_sent[1] = 0;
      issue_cycle = -1;
      alloc_cycle = -1;
      fetch_cycle = -1;
      done_cycle = -1;
      last_pqo_cycle = -1;
      last_parity_cycle = -1;
      for (int beat = 0; beat < DATA_BEATS; beat++) begin
        data_cycle[0][beat] = -1;
        data_cycle[1][beat] = -1;
      end
      for (int beat = 0; beat < PARITY_BEATS; beat++) begin
        parity_cycle[beat] = -1;
      end
      allocated = 1'b0;
      fetched = 1'b0;
      done = 1'b0;
      abandoned = 1'b0;
      incomplete = 1'b0;
      missing_beat[0] = -1;
      missing_beat[1] = -1;
      duplicate_beat[0] = -1;
      duplicate_beat[1] = -1;
      extra_beat[0] = -1;
      extra_beat[1] = -1;
      parity_early_beat = -1;
      parity_extra_beat = -1;
      parity_rotated = 1'b0;
      parity_held = 1'b0;
      for (int port = 0; port < 2; port++) begin
        data_gap[port] = 0;
        hold_beat[port] = -1;
        hold_cycles[port] = 0;
      end
    endfunction
  endclass

  // an error the engine must or may report
  typedef struct {
    logic [3:0] code;
    logic [1:0] source;
    int entry;
    logic [13:0] info;
    bit required;
  } expected_error_t;

  // expected engine state
  class reference_model;
    logic [7:0] coefficients [STRIPS];
    sector_t stripe_p [logic [39:0]];
    sector_t stripe_q [logic [39:0]];
    update_record in_flight [$];
    update_record awaiting_alloc [$];
    update_record entry_owner [ENTRIES];
    update_record done_order [$];
    expected_error_t errors [$];
    int updates_issued;
    int updates_done;
    int errors_reported;

    function new();
      updates_issued = 0;
      updates_done = 0;
      errors_reported = 0;
      reset();
    endfunction

    // drop every update in flight, as a reset does
    function void reset();
      for (int i = 0; i < STRIPS; i++) begin
        coefficients[i] = gf_power(i);
      end
      foreach (in_flight[i]) begin
        in_flight[i].abandoned = 1'b1;
      end
      in_flight.delete();
      awaiting_alloc.delete();
      for (int e = 0; e < ENTRIES; e++) begin
        entry_owner[e] = null;
      end
      done_order.delete();
      errors.delete();
    endfunction

    function void set_stripe(input logic [39:0] stripe, input sector_t p, input sector_t q);
      stripe_p[stripe] = p;
      stripe_q[stripe] = q;
    endfunction

    function void configure(input logic [5:0] strip, input logic [7:0] coefficient);
      coefficients[strip] = coefficient;
    endfunction

    // apply an update in command order
    function void issue(input update_record update, input longint cycle);
      sector_t delta;
      update.coefficient = coefficients[update.strip];
      update.issue_cycle = cycle;
      delta = update.new_data ^ update.old_data;
      update.expected_p = stripe_p[update.stripe] ^ delta;
      update.expected_q = stripe_q[update.stripe] ^ gf_scale(update.coefficient, delta);
      stripe_p[update.stripe] = update.expected_p;
      stripe_q[update.stripe] = update.expected_q;
      foreach (in_flight[i]) begin
        if (in_flight[i].stripe == update.stripe) begin
          update.predecessors.push_back(in_flight[i]);
        end
      end
      in_flight.push_back(update);
      awaiting_alloc.push_back(update);
      updates_issued++;
    endfunction

    function void expect_error(input logic [3:0] code, input logic [1:0] source, input int entry,
                               input logic [13:0] info, input bit required);
      expected_error_t item;
      item.code = code;
      item.source = source;
      item.entry = entry;
      item.info = info;
      item.required = required;
      errors.push_back(item);
    endfunction

    function int required_errors();
      int count;
      count = 0;
      foreach (errors[i]) begin
        if (errors[i].required) begin
          count++;
        end
      end
      return count;
    endfunction

    function string on_alloc(input logic [31:0] word, input longint cycle, output update_record update);
      int entry;
      int match;
      update = null;
      entry = completion_entry(word);
      if (word[23:20] != 4'd0) begin
        return $sformatf("ALLOC %08x has a non-zero error code", word);
      end
      // the order of completions of different entries is free, so match by tag
      match = -1;
      foreach (awaiting_alloc[i]) begin
        if (match < 0 && awaiting_alloc[i].tag == word[13:0]) begin
          match = i;
        end
      end
      if (match < 0) begin
        return $sformatf("ALLOC %08x for a tag with no update waiting for an entry", word);
      end
      update = awaiting_alloc[match];
      if (match != 0) begin
        return $sformatf("ALLOC %08x for tag %0d ahead of the earlier command with tag %0d", word, update.tag,
                         awaiting_alloc[0].tag);
      end
      if (word[19:14] != update.strip) begin
        return $sformatf("ALLOC %08x carries strip %0d, the update with tag %0d has strip %0d", word,
                         word[19:14], update.tag, update.strip);
      end
      if (entry_owner[entry] != null) begin
        return $sformatf("ALLOC of entry %0d, still held by the update with tag %0d", entry,
                         entry_owner[entry].tag);
      end
      awaiting_alloc.delete(match);
      entry_owner[entry] = update;
      update.entry = entry;
      update.allocated = 1'b1;
      update.alloc_cycle = cycle;
      return "";
    endfunction

    function string on_fetch(input logic [31:0] word, input longint cycle, output update_record update);
      int entry;
      entry = completion_entry(word);
      update = entry_owner[entry];
      if (word[23:0] != 24'd0) begin
        return $sformatf("FETCH %08x has fields other than kind and entry set", word);
      end
      if (update == null) begin
        return $sformatf("FETCH for entry %0d, which is not allocated", entry);
      end
      if (update.fetched) begin
        return $sformatf("second FETCH for entry %0d (tag %0d)", entry, update.tag);
      end
      if (update.incomplete) begin
        return $sformatf("FETCH for entry %0d, whose data has a missing beat", entry);
      end
      if (update.beats_sent[0] != DATA_BEATS || update.beats_sent[1] != DATA_BEATS) begin
        return $sformatf("FETCH for entry %0d after %0d new and %0d old beats", entry,
                         update.beats_sent[0], update.beats_sent[1]);
      end
      foreach (update.predecessors[i]) begin
        if (!update.predecessors[i].abandoned && (update.predecessors[i].pqo_count != PARITY_BEATS
                                                  || update.predecessors[i].last_pqo_cycle >= cycle)) begin
          return $sformatf("FETCH for entry %0d before the last result beat of entry %0d, same stripe",
                           entry, update.predecessors[i].entry);
        end
      end
      update.fetched = 1'b1;
      update.fetch_cycle = cycle;
      return "";
    endfunction

    function string on_result(input int entry, input int beat, input logic [511:0] p, input logic [511:0] q,
                              input longint cycle);
      update_record update;
      update = entry_owner[entry];
      if (update == null || !update.fetched) begin
        return $sformatf("result beat %0d for entry %0d, which has no FETCH", beat, entry);
      end
      if (beat != update.pqo_count) begin
        return $sformatf("result beat %0d for entry %0d, expected beat %0d", beat, entry, update.pqo_count);
      end
      if (p != update.expected_p[512 * beat +: 512]) begin
        return $sformatf("P' of entry %0d beat %0d differs from the model", entry, beat);
      end
      if (q != update.expected_q[512 * beat +: 512]) begin
        return $sformatf("Q' of entry %0d beat %0d differs from the model (coefficient %02x)", entry, beat,
                         update.coefficient);
      end
      update.pqo_count++;
      update.last_pqo_cycle = cycle;
      if (update.pqo_count == PARITY_BEATS) begin
        done_order.push_back(update);
      end
      return "";
    endfunction

    function string on_done(input logic [31:0] word, input longint cycle, output update_record update);
      int entry;
      entry = completion_entry(word);
      update = entry_owner[entry];
      if (word[23:20] != 4'd0) begin
        return $sformatf("DONE %08x has a non-zero error code", word);
      end
      if (update == null) begin
        return $sformatf("DONE for entry %0d, which is not allocated", entry);
      end
      if (!update.fetched) begin
        return $sformatf("DONE for entry %0d before its FETCH", entry);
      end
      if (update.pqo_count != PARITY_BEATS) begin
        return $sformatf("DONE for entry %0d after %0d of its result beats", entry, update.pqo_count);
      end
      if (update.last_pqo_cycle >= cycle) begin
        return $sformatf("DONE for entry %0d in the cycle of its last result beat", entry);
      end
      if (word[13:0] != update.tag || word[19:14] != update.strip) begin
        return $sformatf("DONE %08x for entry %0d should carry tag %0d strip %0d", word, entry, update.tag,
                         update.strip);
      end
      foreach (update.predecessors[i]) begin
        if (!update.predecessors[i].abandoned && !update.predecessors[i].done) begin
          return $sformatf("DONE for entry %0d (tag %0d) ahead of the DONE of entry %0d (tag %0d), same stripe",
                           entry, update.tag, update.predecessors[i].entry, update.predecessors[i].tag);
        end
      end

      // DONEs follow the order of the last parity beats, which is the order of the last result beats
      if (done_order.size() != 0 && done_order[0] != update) begin
        return $sformatf("DONE for entry %0d (tag %0d) ahead of entry %0d (tag %0d), whose last parity beat was accepted first",
                         entry, update.tag, done_order[0].entry, done_order[0].tag);
      end
      if (done_order.size() != 0) begin
        void'(done_order.pop_front());
      end
      entry_owner[entry] = null;
      update.done = 1'b1;
      update.done_cycle = cycle;
      in_flight.delete(in_flight.find_first_index(x) with (x == update)[0]);
      updates_done++;
      return "";
    endfunction

    // reported errors of one source are an ordered subset of the expected ones
    function string on_error(input logic [31:0] word);
      logic [1:0] source;
      int match;
      source = word[19:18];
      match = -1;
      foreach (errors[i]) begin
        if (match < 0 && errors[i].source == source && errors[i].code == word[23:20]
            && errors[i].info == word[13:0]
            && (errors[i].entry < 0 || errors[i].entry == completion_entry(word))) begin
          match = i;
        end
      end
      if (match < 0) begin
        return $sformatf("unexpected ERROR %08x (code %0d source %0d entry %0d info %0d)", word, word[23:20],
                         source, completion_entry(word), word[13:0]);
      end
      for (int i = match - 1; i >= 0; i--) begin
        if (errors[i].source == source) begin
          if (errors[i].required) begin
            return $sformatf("ERROR %08x reported ahead of the earlier error code %0d info %0d", word,
                             errors[i].code, errors[i].info);
          end
          errors.delete(i);
          match--;
        end
      end
      errors.delete(match);
      errors_reported++;
      return "";
    endfunction
  endclass

endpackage
