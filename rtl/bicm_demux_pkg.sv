// Bit interleaver and demultiplexer tables

// Column twists of the 16,200-bit codes from ETSI EN 302 755 (DVB-T2) v1.3.1,
// section 6.1.3. Demultiplexer permutations from section 6.2.1, Table 13(a)
// for the general rows of Nldpc = 16,200 and Table 13(c) for T2-Lite code
// rates 1/3 and 2/5. The NGH codes use the general rows.
package bicm_demux_pkg;

  import bicm_pkg::*;

  typedef int unsigned table8_t [8];
  typedef int unsigned table12_t [12];

  // Column twist tc of each column
  localparam table8_t  TWIST_16QAM  = '{0, 0, 0, 1, 7, 20, 20, 21};
  localparam table12_t TWIST_64QAM  = '{0, 0, 0, 2, 2, 2, 3, 3, 3, 6, 7, 7};
  localparam table8_t  TWIST_256QAM = '{0, 0, 0, 1, 7, 20, 20, 21};

  // Demultiplexer table of a frame
  localparam logic [1:0] DEMUX_GENERAL  = 2'd0;
  localparam logic [1:0] DEMUX_RATE_1_3 = 2'd1;
  localparam logic [1:0] DEMUX_RATE_2_5 = 2'd2;

  // Output bit d of input bit e, general rows
  localparam table8_t  DEMUX_16QAM  = '{7, 1, 4, 2, 5, 3, 6, 0};
  localparam table12_t DEMUX_64QAM  = '{11, 7, 3, 10, 6, 2, 9, 5, 1, 8, 4, 0};
  localparam table8_t  DEMUX_256QAM = '{7, 3, 1, 5, 2, 6, 4, 0};

  // Output bit d of input bit e, T2-Lite rate 1/3
  localparam table8_t  DEMUX_16QAM_1_3  = '{6, 0, 3, 4, 5, 2, 1, 7};
  localparam table12_t DEMUX_64QAM_1_3  = '{4, 2, 0, 5, 6, 1, 3, 7, 8, 9, 10, 11};
  localparam table8_t  DEMUX_256QAM_1_3 = '{4, 0, 1, 2, 5, 3, 6, 7};

  // Output bit d of input bit e, T2-Lite rate 2/5
  localparam table8_t  DEMUX_16QAM_2_5  = '{7, 5, 4, 0, 3, 1, 2, 6};
  localparam table12_t DEMUX_64QAM_2_5  = '{4, 0, 1, 6, 2, 3, 5, 8, 7, 10, 9, 11};
  localparam table8_t  DEMUX_256QAM_2_5 = '{4, 0, 5, 1, 2, 3, 6, 7};

  // Pick the table of a frame
  // Rate indices 6 and 7 of profile 0 are T2-Lite 1/3 and 2/5.
  function automatic logic [1:0] demux_table(input logic profile, input logic [3:0] rate);
    if (profile == PROFILE_LITE && rate == 4'd6) begin
      return DEMUX_RATE_1_3;
    end
    if (profile == PROFILE_LITE && rate == 4'd7) begin
      return DEMUX_RATE_2_5;
    end
    return DEMUX_GENERAL;
  endfunction

  // Look up the twist of one column
  function automatic logic [4:0] column_twist(input logic [1:0] modulation, input logic [3:0] column);
    logic [4:0] twist;
    twist = '0;
    for (int index = 0; index < 12; index++) begin
      if (column == 4'(index)) begin
        case (modulation)
          MOD_16QAM:  twist = (index < 8) ? 5'(TWIST_16QAM[index % 8]) : '0;
          MOD_64QAM:  twist = 5'(TWIST_64QAM[index]);
          MOD_256QAM: twist = (index < 8) ? 5'(TWIST_256QAM[index % 8]) : '0;
          default:    twist = '0;
        endcase
      end
    end
    return twist;
  endfunction

  // Permute one 8-column row
  function automatic logic [7:0] demux_eight(input table8_t permutation, input logic [7:0] row);
    logic [7:0] word;
    for (int e = 0; e < 8; e++) begin
      word[permutation[e]] = row[e];
    end
    return word;
  endfunction

  // Permute one 12-column row
  function automatic logic [11:0] demux_twelve(input table12_t permutation, input logic [11:0] row);
    logic [11:0] word;
    for (int e = 0; e < 12; e++) begin
      word[permutation[e]] = row[e];
    end
    return word;
  endfunction

  // Permute one 256QAM row into its cell word
  function automatic logic [7:0] demux_256qam(input logic [1:0] table_code, input logic [7:0] row);
    case (table_code)
      DEMUX_RATE_1_3: return demux_eight(DEMUX_256QAM_1_3, row);
      DEMUX_RATE_2_5: return demux_eight(DEMUX_256QAM_2_5, row);
      default:        return demux_eight(DEMUX_256QAM, row);
    endcase
  endfunction

  // Permute one row into its output word
  function automatic logic [11:0] demux_row(input logic [1:0] modulation, input logic [1:0] table_code, input logic [11:0] row);
    logic [11:0] word;
    word = row;
    case (modulation)
      MOD_16QAM: begin
        case (table_code)
          DEMUX_RATE_1_3: word[7:0] = demux_eight(DEMUX_16QAM_1_3, row[7:0]);
          DEMUX_RATE_2_5: word[7:0] = demux_eight(DEMUX_16QAM_2_5, row[7:0]);
          default:        word[7:0] = demux_eight(DEMUX_16QAM, row[7:0]);
        endcase
        word[11:8] = '0;
      end
      MOD_64QAM: begin
        case (table_code)
          DEMUX_RATE_1_3: word = demux_twelve(DEMUX_64QAM_1_3, row);
          DEMUX_RATE_2_5: word = demux_twelve(DEMUX_64QAM_2_5, row);
          default:        word = demux_twelve(DEMUX_64QAM, row);
        endcase
      end
      MOD_256QAM: begin
        word = {4'd0, demux_256qam(table_code, row[7:0])};
      end
      default: begin
        word = row;
      end
    endcase
    return word;
  endfunction

endpackage
