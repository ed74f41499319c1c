// Shared sizes and the profile table of Pilotfish-LDPC.
package pilotfish_pkg;

  // SIZES
  localparam int LANES = 128;             // node lanes, one 128-row half-circulant a cycle
  localparam int APP_BITS = 6;
  localparam int LLR_BITS = 4;
  localparam int APP_WORD = LANES * APP_BITS;   // 768
  localparam int LLR_WORD = LANES * LLR_BITS;   // 512
  localparam int CHECK_WORD = LANES * 4;        // 512
  localparam int ROW_GROUPS = 24;
  localparam int INFO_COLUMNS = 57;
  localparam int COLUMNS = 69;
  localparam int PARITY_WORD = 2 * INFO_COLUMNS; // first parity APP word, 114
  localparam int PARK_BASE = 192;                // park word p at 192 + p
  localparam int PARK_WORDS = 19;

  // STATUS WORD
  typedef struct packed {
    logic [7:0] sequence_number;
    logic [3:0] limit;
    logic       truncated;
    logic       dropped;
    logic       pressure;
    logic       pass;
    logic       reserved;
    logic [2:0] profile;
    logic [3:0] iterations;
    logic [7:0] row_groups;
  } status_t;

  // PROFILE TABLE
  function automatic logic [13:0] profile_info_bits(input logic [2:0] profile);
    case (profile)
      3'd0: return 14'd14592;
      3'd1: return 14'd13056;
      3'd2: return 14'd11520;
      3'd3: return 14'd9984;
      3'd4: return 14'd7296;
      3'd5: return 14'd5120;
      3'd6: return 14'd3072;
      default: return 14'd1024;
    endcase
  endfunction

  // first column that is shortened completely
  function automatic logic [5:0] profile_columns(input logic [2:0] profile);
    case (profile)
      3'd0: return 6'd57;
      3'd1: return 6'd51;
      3'd2: return 6'd45;
      3'd3: return 6'd39;
      3'd4: return 6'd29;
      3'd5: return 6'd20;
      3'd6: return 6'd12;
      default: return 6'd4;
    endcase
  endfunction

  // transmitted LLRs
  function automatic logic [14:0] profile_length(input logic [2:0] profile);
    return 15'(profile_info_bits(profile)) + 15'd2688;
  endfunction

  // input buffer words of one codeword
  function automatic logic [7:0] profile_buffer_words(input logic [2:0] profile);
    return 8'((profile_columns(profile) - 6'd1 + 6'd12) * 2);
  endfunction

  // 64-bit output beats of one codeword
  function automatic logic [7:0] profile_beats(input logic [2:0] profile);
    return 8'(profile_info_bits(profile) >> 6);
  endfunction

  // park words of one codeword
  function automatic logic [4:0] profile_park_words(input logic [2:0] profile);
    return 5'((profile_info_bits(profile) + 14'd767) / 14'd768);
  endfunction

endpackage
