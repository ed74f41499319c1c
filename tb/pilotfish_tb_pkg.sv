`timescale 1ns/1ps
package pilotfish_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CONTROL      = 12'h004;
  localparam logic [11:0] REG_DELIM_LO     = 12'h008;
  localparam logic [11:0] REG_DELIM_HI     = 12'h00C;
  localparam logic [11:0] REG_DELIM_CFG    = 12'h010;
  localparam logic [11:0] REG_DECODE_CFG   = 12'h014;
  localparam logic [11:0] REG_STATUS       = 12'h018;
  localparam logic [11:0] REG_CODEWORDS    = 12'h020;
  localparam logic [11:0] REG_FAILED       = 12'h024;
  localparam logic [11:0] REG_PRESSURE     = 12'h028;
  localparam logic [11:0] REG_DROPPED      = 12'h02C;
  localparam logic [11:0] REG_NO_DELIMITER = 12'h030;
  localparam logic [11:0] REG_TRUNCATED    = 12'h034;
  localparam logic [11:0] REG_OCCUPANCY    = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h50464C44;

  // RESET VALUES
  localparam logic [31:0] CONTROL_RESET    = 32'h0000_0001;
  localparam logic [31:0] DELIM_LO_RESET   = 32'h945E_0DA7;
  localparam logic [31:0] DELIM_HI_RESET   = 32'hB2F1_6C3A;
  localparam logic [31:0] DELIM_CFG_RESET  = 32'h0040_0008;
  localparam logic [31:0] DECODE_CFG_RESET = 32'h0000_E00A;

  // STIMULUS RECORDS
  // Each line of a .stim file is 20 hex digits, the kind in the top digit.
  localparam logic [3:0] STIM_BEAT  = 4'h0;   // flags, profile, idle cycles before, 16 LLRs
  localparam logic [3:0] STIM_IDLE  = 4'h1;   // idle cycles
  localparam logic [3:0] STIM_MARK  = 4'h2;   // marker for the run, not blocking
  localparam logic [3:0] STIM_WAIT  = 4'h3;   // blocks until the run releases the id
  localparam logic [3:0] STIM_WRITE = 4'h4;   // register write: strobes, address, data
  localparam logic [3:0] STIM_READ  = 4'h5;   // register read: address, mask, value
  localparam logic [3:0] STIM_DRAIN = 4'h6;   // blocks until that many status words are checked
  localparam logic [3:0] STIM_END   = 4'hF;

  // EXPECTATION RECORDS
  localparam logic [7:0] EXPECT_HEADER = 8'hA0;
  localparam logic [7:0] EXPECT_ENTRY  = 8'hC5;
  localparam logic [7:0] EXPECT_END    = 8'hE0;

  // entry flags
  localparam int MAY_DROP       = 0;
  localparam int MAY_PRESSURE   = 1;
  localparam int MUST_PRESSURE  = 2;
  localparam int ANY_LIMIT      = 3;          // truncated by an AXI reset: limit field may be the reset one

  // STATUS WORD
  function automatic int status_row_groups(input logic [31:0] status);
    return int'(status[7:0]);
  endfunction

  function automatic int status_iterations(input logic [31:0] status);
    return int'(status[11:8]);
  endfunction

  function automatic int status_profile(input logic [31:0] status);
    return int'(status[14:12]);
  endfunction

  function automatic bit status_pass(input logic [31:0] status);
    return status[16];
  endfunction

  function automatic bit status_pressure(input logic [31:0] status);
    return status[17];
  endfunction

  function automatic bit status_dropped(input logic [31:0] status);
    return status[18];
  endfunction

  function automatic bit status_truncated(input logic [31:0] status);
    return status[19];
  endfunction

  function automatic int status_limit(input logic [31:0] status);
    return int'(status[23:20]);
  endfunction

  function automatic int status_sequence(input logic [31:0] status);
    return int'(status[31:24]);
  endfunction

  function automatic string status_text(input logic [31:0] status);
    return $sformatf("%08h (seq %0d profile %0d rg %0d it %0d pass %0d pressure %0d dropped %0d truncated %0d limit %0d)",
                     status, status_sequence(status), status_profile(status), status_row_groups(status),
                     status_iterations(status), status_pass(status), status_pressure(status),
                     status_dropped(status), status_truncated(status), status_limit(status));
  endfunction

  // PROFILES
  function automatic int info_bits(input int profile);
    case (profile)
      0: return 14592;
      1: return 13056;
      2: return 11520;
      3: return 9984;
      4: return 7296;
      5: return 5120;
      6: return 3072;
      default: return 1024;
    endcase
  endfunction

  function automatic int codeword_llrs(input int profile);
    return info_bits(profile) + 2688;
  endfunction

  function automatic int data_beats(input int profile);
    return info_bits(profile) / 64;
  endfunction

  // CRC-32 OF THE DATA BEATS
  // zlib's CRC (reflected 0xEDB88320) over each beat as eight little-endian bytes
  function automatic logic [31:0] crc32_beat(input logic [31:0] crc, input logic [63:0] beat);
    logic [31:0] value = crc;
    for (int i = 0; i < 64; i++) begin
      logic feedback = value[0] ^ beat[i];
      value = value >> 1;
      if (feedback)
        value = value ^ 32'hEDB8_8320;
    end
    return value;
  endfunction

endpackage
