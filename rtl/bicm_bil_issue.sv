// Frame store block sequencer

module bicm_bil_issue
  import bicm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        frame_done,
  input  logic [1:0]  frame_mod,
  input  logic [1:0]  frame_demux,
  input  logic [6:0]  frame_chan,
  output logic        write_buffer,
  output logic        write_free,

  input  logic        credit_ok,
  output logic        issue,
  output logic        pair_first,
  output logic        pair_last,
  output logic        pair_half,
  output logic        pair_odd,
  output logic [1:0]  pair_mod,
  output logic [1:0]  pair_demux,
  output logic [6:0]  pair_chan,

  output logic        fetch_start,
  output logic        fetch_buffer,
  output logic [4:0]  fetch_word,
  output logic [11:0] fetch_mask,
  output logic        ahead_start,
  output logic        ahead_buffer,
  output logic [4:0]  ahead_word,
  output logic        ahead_short,
  output logic [11:0] ahead_mask,
  input  logic        ahead_done,
  output logic        ahead_fire,
  output logic [1:0]  ahead_mod,
  output logic [1:0]  ahead_demux,
  output logic        load,
  output logic [5:0]  pointer,
  input  logic [11:0] next_ready,

  output logic        set_latch,
  output logic [1:0]  set_mod,
  output logic [6:0]  set_chan,
  output logic        blk_next_valid,
  output logic [6:0]  blk_next_chan,
  output logic [1:0]  blk_next_mod
);

  // Block sizes by modulation

  function automatic logic [11:0] block_pairs(input logic [1:0] modulation);
    case (modulation)
      MOD_QPSK:  return 12'd4050;
      MOD_16QAM: return 12'd2025;
      MOD_64QAM: return 12'd1350;
      default:   return 12'd1013;
    endcase
  endfunction

  function automatic logic [10:0] block_rows(input logic [1:0] modulation);
    return (modulation == MOD_64QAM) ? 11'd1350 : 11'd2025;
  endfunction

  function automatic logic [4:0] block_last_word(input logic [1:0] modulation);
    return (modulation == MOD_64QAM) ? 5'd21 : 5'd31;
  endfunction

  function automatic logic [11:0] block_columns(input logic [1:0] modulation);
    return (modulation == MOD_64QAM) ? 12'hFFF : 12'h0FF;
  endfunction

  // Buffers

  logic       full [2];
  logic [1:0] buffer_mod [2];
  logic [1:0] buffer_demux [2];
  logic [6:0] buffer_chan [2];
  logic       read_buffer;
  logic [1:0] next_mod;
  logic [1:0] next_demux;
  logic [6:0] next_chan;

  assign next_mod   = buffer_mod[read_buffer];
  assign next_demux = buffer_demux[read_buffer];
  assign next_chan  = buffer_chan[read_buffer];
  assign write_free = !full[write_buffer];

  // Active block

  logic        active;
  logic        active_buffer;
  logic [1:0]  active_mod;
  logic [1:0]  active_demux;
  logic [6:0]  active_chan;
  logic [11:0] pair;
  logic [10:0] row;
  logic        word_empty;
  logic [4:0]  age;

  // Next block preparation

  logic       prepared;
  logic       next_fetched;
  logic       ahead_waiting;
  logic       ahead_sent;
  logic [2:0] ahead_age;
  logic [3:0] next_age;

  // Decide this cycle's read and load
  logic        last_pair;
  logic [1:0]  rows_taken;
  logic [10:0] row_end;
  logic [10:0] row_after;
  logic        word_finished;
  logic        block_end;
  logic        next_loaded;
  logic        active_loaded;
  logic        start_ok;
  logic        start_ready;
  logic        to_last_word;
  logic        start_block;
  logic        same_block;
  logic        prepare;
  logic        fetch_next_block;

  assign issue      = active && !word_empty && credit_ok;
  assign last_pair  = (pair == block_pairs(active_mod) - 12'd1);
  assign pair_first = (pair == 12'd0);
  assign pair_last  = last_pair;
  assign pair_half  = (active_mod == MOD_256QAM) && last_pair;
  assign pair_odd   = pair[0];
  assign pair_mod   = active_mod;
  assign pair_demux = active_demux;
  assign pair_chan  = active_chan;
  assign pointer    = row[5:0];

  always_comb begin
    case (active_mod)
      MOD_QPSK:   rows_taken = {1'b0, pair[0]};
      MOD_256QAM: rows_taken = last_pair ? 2'd1 : 2'd2;
      default:    rows_taken = 2'd1;
    endcase
  end

  assign row_end       = (active_mod == MOD_256QAM && !last_pair) ? row + 11'd1 : row;
  assign row_after     = row + 11'(rows_taken);
  assign word_finished = issue && (rows_taken != 2'd0) && (row_end[5:0] == 6'd63 || row_end == block_rows(active_mod) - 11'd1);
  assign block_end     = issue && last_pair;

  assign next_loaded   = &(next_ready | ~block_columns(next_mod));
  assign active_loaded = &(next_ready | ~block_columns(active_mod));
  assign start_ok      = prepared && next_fetched && next_loaded && ahead_sent && (ahead_age >= 3'd4) && (next_age >= 4'd10);

  // Use the start condition one cycle late to keep it off the issue path
  assign start_block = start_ready && (block_end || !active);
  assign same_block  = active_loaded && ((word_finished && !last_pair) || (active && word_empty));
  assign load        = start_block || same_block;

  // Prepare the next block once the active one has switched its sets
  assign prepare = full[read_buffer] && !prepared && !start_block && (!active || age >= 5'd16);

  assign to_last_word     = same_block && (row_after[10:6] == block_last_word(active_mod));
  assign fetch_next_block = prepared && !next_fetched && (!active || to_last_word || (row[10:6] == block_last_word(active_mod) && !word_empty));

  // Request refills
  always_comb begin
    fetch_start  = 1'b0;
    fetch_buffer = read_buffer;
    fetch_word   = 5'd0;
    fetch_mask   = block_columns(next_mod);
    if (start_block) begin
      fetch_start = 1'b1;
      fetch_word  = 5'd1;
    end else if (same_block && !to_last_word) begin
      fetch_start  = 1'b1;
      fetch_buffer = active_buffer;
      fetch_word   = row_after[10:6] + 5'd1;
      fetch_mask   = block_columns(active_mod);
    end else if (fetch_next_block) begin
      fetch_start = 1'b1;
    end
  end

  // Read the next block's last row
  assign ahead_start  = set_latch;
  assign ahead_buffer = read_buffer;
  assign ahead_word   = block_last_word(next_mod);
  assign ahead_short  = (next_mod == MOD_64QAM);
  assign ahead_mask   = block_columns(next_mod);
  assign ahead_fire   = ahead_waiting && ahead_done;
  assign ahead_mod    = next_mod;
  assign ahead_demux  = next_demux;

  always_ff @(posedge clk) begin
    if (rst) begin
      full[0]        <= 1'b0;
      full[1]        <= 1'b0;
      write_buffer   <= 1'b0;
      read_buffer    <= 1'b0;
      active         <= 1'b0;
      word_empty     <= 1'b0;
      prepared       <= 1'b0;
      next_fetched   <= 1'b0;
      ahead_waiting  <= 1'b0;
      ahead_sent     <= 1'b0;
      start_ready    <= 1'b0;
      set_latch      <= 1'b0;
      blk_next_valid <= 1'b0;
    end else begin
      set_latch      <= prepare;
      blk_next_valid <= set_latch;
      start_ready    <= start_ok && !start_block;

      // Take a written frame
      if (frame_done) begin
        full[write_buffer]         <= 1'b1;
        buffer_mod[write_buffer]   <= frame_mod;
        buffer_demux[write_buffer] <= frame_demux;
        buffer_chan[write_buffer]  <= frame_chan;
        write_buffer               <= !write_buffer;
      end

      // Step the active block
      if (issue) begin
        pair <= pair + 12'd1;
        row  <= row_after;
      end
      if (block_end) begin
        full[active_buffer] <= 1'b0;
        active              <= 1'b0;
      end
      if (word_finished && !last_pair && !active_loaded) begin
        word_empty <= 1'b1;
      end
      if (same_block) begin
        word_empty <= 1'b0;
      end

      // Start the next block
      if (start_block) begin
        active        <= 1'b1;
        active_buffer <= read_buffer;
        active_mod    <= next_mod;
        active_demux  <= next_demux;
        active_chan   <= next_chan;
        pair          <= 12'd0;
        row           <= 11'd0;
        word_empty    <= 1'b0;
        read_buffer   <= !read_buffer;
        prepared      <= 1'b0;
        next_fetched  <= 1'b0;
        ahead_sent    <= 1'b0;
      end

      if (prepare) begin
        prepared <= 1'b1;
      end
      if (fetch_next_block && !start_block && !(same_block && !to_last_word)) begin
        next_fetched <= 1'b1;
      end
      if (set_latch) begin
        ahead_waiting <= 1'b1;
      end else if (ahead_fire) begin
        ahead_waiting <= 1'b0;
        ahead_sent    <= 1'b1;
      end
    end
  end

  // Count cycles since the first pair, the look-ahead and the latch
  always_ff @(posedge clk) begin
    if (start_block) begin
      age <= 5'd0;
    end else if ((age != 5'd0 || issue) && age != 5'd31) begin
      age <= age + 5'd1;
    end
    if (ahead_fire) begin
      ahead_age <= 3'd0;
    end else if (ahead_age != 3'd7) begin
      ahead_age <= ahead_age + 3'd1;
    end
    if (prepare) begin
      next_age <= 4'd0;
    end else if (next_age != 4'd15) begin
      next_age <= next_age + 4'd1;
    end
  end

  // Register the set and next-block strobes
  always_ff @(posedge clk) begin
    if (prepare) begin
      set_mod  <= next_mod;
      set_chan <= next_chan;
    end
    if (set_latch) begin
      blk_next_mod  <= set_mod;
      blk_next_chan <= set_chan;
    end
  end

endmodule
