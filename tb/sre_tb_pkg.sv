// ============================================================================
// sre_tb_pkg.sv   Block formats, scrambler and signature for the testbench
// ============================================================================

`timescale 1ns/1fs

package sre_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LANES           = 8;
  localparam int CHAIN_BITS      = 128;
  localparam int CHAIN_LENGTH    = 1024;
  localparam int READBACK_SHIFTS = 1026;
  localparam int DICT_ENTRIES    = 256;
  localparam int FORCE_ROWS      = 64;
  localparam int MAP_WORDS       = 128;
  localparam int COLUMN_BITS     = LANES * CHAIN_BITS;

  typedef bit [65:0]                   block_t;
  typedef bit [LANES-1:0][65:0]        slot_t;
  typedef bit [COLUMN_BITS-1:0]        column_t;
  typedef bit [CHAIN_BITS-1:0]         lane_bits_t;

  // ---------------------------------------------------------------------------
  // Block codes
  // ---------------------------------------------------------------------------
  localparam bit [1:0] HEADER_DATA    = 2'b01;
  localparam bit [1:0] HEADER_CONTROL = 2'b10;

  localparam bit [7:0] TYPE_IDLE      = 8'h1E;
  localparam bit [7:0] TYPE_MARKER    = 8'h4B;
  localparam bit [7:0] TYPE_DICT      = 8'h55;
  localparam bit [7:0] TYPE_CONFIG    = 8'h66;
  localparam bit [7:0] TYPE_NOOP      = 8'h33;

  localparam int SPACE_GLOBAL    = 0;
  localparam int SPACE_MAP       = 1;
  localparam int SPACE_DICT      = 2;
  localparam int SPACE_FORCE     = 3;
  localparam int SPACE_LANE      = 4;

  localparam int CMD_RESTORE     = 1;
  localparam int CMD_READBACK    = 2;
  localparam int CMD_RESUME      = 3;
  localparam int CMD_REPORT      = 4;

  // ---------------------------------------------------------------------------
  // Event kinds
  // ---------------------------------------------------------------------------
  localparam int EV_RESTORE_DONE  = 1;
  localparam int EV_READBACK_DONE = 2;
  localparam int EV_LANE_DOWN     = 3;
  localparam int EV_LANE_ERROR    = 4;
  localparam int EV_ALIGN_ERROR   = 5;
  localparam int EV_PROTOCOL      = 6;
  localparam int EV_COUNTERS      = 7;
  localparam int EV_RESUMED       = 8;
  localparam int EV_LOST          = 9;
  localparam int EV_ALIGNED       = 10;

  localparam int STOP_KINDS  = (1 << EV_LANE_DOWN) | (1 << EV_LANE_ERROR) |
                               (1 << EV_ALIGN_ERROR) | (1 << EV_PROTOCOL);

  function automatic string kind_name(int kind);
    case (kind)
      EV_RESTORE_DONE:  return "RESTORE_DONE";
      EV_READBACK_DONE: return "READBACK_DONE";
      EV_LANE_DOWN:     return "LANE_DOWN";
      EV_LANE_ERROR:    return "LANE_ERROR";
      EV_ALIGN_ERROR:   return "ALIGN_ERROR";
      EV_PROTOCOL:      return "PROTOCOL";
      EV_COUNTERS:      return "COUNTERS";
      EV_RESUMED:       return "RESUMED";
      EV_LOST:          return "LOST";
      EV_ALIGNED:       return "ALIGNED";
      default:          return "UNKNOWN";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Block builders
  // ---------------------------------------------------------------------------
  function automatic block_t control_block(bit [63:0] payload);
    return {payload, HEADER_CONTROL};
  endfunction

  function automatic block_t data_block(bit [63:0] payload);
    return {payload, HEADER_DATA};
  endfunction

  function automatic block_t idle_block();
    return control_block({56'h0, TYPE_IDLE});
  endfunction

  function automatic block_t noop_block();
    return control_block({56'h0, TYPE_NOOP});
  endfunction

  function automatic block_t marker_block(bit [7:0] sequence_number);
    return control_block({48'h0, sequence_number, TYPE_MARKER});
  endfunction

  function automatic block_t dict_block(bit [7:0] index);
    return control_block({48'h0, index, TYPE_DICT});
  endfunction

  function automatic block_t config_block(bit [3:0] space, bit [3:0] chunk,
                                          bit [11:0] address, bit [31:0] data);
    return control_block({data, 4'h0, address, chunk, space, TYPE_CONFIG});
  endfunction

  function automatic slot_t idle_slot();
    slot_t slot;
    for (int lane = 0; lane < LANES; lane++) slot[lane] = idle_block();
    return slot;
  endfunction

  function automatic slot_t noop_slot();
    slot_t slot;
    for (int lane = 0; lane < LANES; lane++) slot[lane] = noop_block();
    return slot;
  endfunction

  function automatic slot_t marker_slot(bit [7:0] sequence_number);
    slot_t slot;
    for (int lane = 0; lane < LANES; lane++) slot[lane] = marker_block(sequence_number);
    return slot;
  endfunction

  function automatic bit is_idle(block_t block);
    return block[1:0] == HEADER_CONTROL && block[9:2] == TYPE_IDLE;
  endfunction

  // Chunks per word, commit chunk last
  function automatic int space_chunks(int space);
    case (space)
      SPACE_GLOBAL: return 1;
      SPACE_MAP:    return 2;
      SPACE_DICT:   return 4;
      SPACE_FORCE:  return 8;
      SPACE_LANE:   return 2;
      default:      return 1;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Scrambler x^58 + x^39 + 1
  // ---------------------------------------------------------------------------
  // state[j] holds line bit n-58+j, oldest first. Bits 0 to 38 of a block
  // depend on the state alone, bits 39 to 63 also on bits 0 to 24 of the
  // same block, so two steps give all 64.
  function automatic bit [63:0] scramble(inout bit [57:0] state, input bit [63:0] data);
    bit [63:0] line;
    line[38:0]  = data[38:0] ^ state[57:19] ^ state[38:0];
    line[63:39] = data[63:39] ^ line[24:0] ^ {line[5:0], state[57:39]};
    state       = line[63:6];
    return line;
  endfunction

  // Shift the block stream by slip bits, so that each PHY word starts inside a block
  function automatic bit [65:0] slip_word(bit [65:0] current, bit [65:0] previous, int slip);
    bit [131:0] pair;
    pair = {current, previous};
    return pair[66 - slip +: 66];
  endfunction

  // ---------------------------------------------------------------------------
  // Signature x^64 + x^4 + x^3 + x + 1, Galois form
  // ---------------------------------------------------------------------------
  function automatic bit [63:0] misr_step(bit [63:0] signature, lane_bits_t capture);
    bit [63:0] shifted;
    shifted = {signature[62:0], 1'b0} ^ (signature[63] ? 64'h1B : 64'h0);
    return shifted ^ capture[63:0] ^ capture[127:64];
  endfunction

  // ---------------------------------------------------------------------------
  // Failures and notes
  // ---------------------------------------------------------------------------
  longint bench_cycle  = 0;
  int     bench_errors = 0;

  function automatic void bench_fail(string message);
    bench_errors++;
    if (bench_errors <= 60) $display("ERROR cycle %0d: %s", bench_cycle, message);
  endfunction

  function automatic void bench_note(string message);
    $display("NOTE  cycle %0d: %s", bench_cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Reproducible random numbers
  // ---------------------------------------------------------------------------
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(bit [63:0] seed);
    random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0) random_state = 64'h1;
  endfunction

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  // Draws are made one statement at a time, because simulators differ in
  // the order in which they evaluate operands and arguments.
  function automatic lane_bits_t random128();
    lane_bits_t value;
    value[63:0]   = random64();
    value[127:64] = random64();
    return value;
  endfunction

  function automatic bit [255:0] random256();
    bit [255:0] value;
    value[127:0]   = random128();
    value[255:128] = random128();
    return value;
  endfunction

  // About one bit in eight set
  function automatic lane_bits_t sparse128();
    lane_bits_t value;
    value = random128();
    value &= random128();
    value &= random128();
    return value;
  endfunction

endpackage
