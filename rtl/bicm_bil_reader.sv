// Frame store reader

module bicm_bil_reader (
  input  logic        clk,
  input  logic        rst,

  input  logic        fetch_start,
  input  logic        fetch_buffer,
  input  logic [4:0]  fetch_word,
  input  logic [11:0] fetch_mask,

  input  logic        ahead_start,
  input  logic        ahead_buffer,
  input  logic [4:0]  ahead_word,
  input  logic        ahead_short,
  input  logic [11:0] ahead_mask,
  output logic        ahead_done,
  output logic [11:0] ahead_row,

  input  logic        load,
  input  logic [5:0]  pointer,
  output logic [11:0] next_ready,
  output logic [11:0] row_even,
  output logic [7:0]  row_odd,

  output logic [5:0]  read_enable,
  output logic [6:0]  read_address [6],
  input  logic [63:0] read_data [6]
);

  // Requests

  logic [11:0] fetch_request;
  logic [11:0] ahead_request;
  logic [11:0] ahead_waiting;
  logic        fetch_buffer_q;
  logic [4:0]  fetch_word_q;
  logic        ahead_buffer_q;
  logic [4:0]  ahead_word_q;
  logic        ahead_short_q;
  logic [11:0] fetch_grant;
  logic [11:0] ahead_grant;

  // Arbitrate each bank, refills first
  for (genvar bank = 0; bank < 6; bank++) begin : arbiter
    assign fetch_grant[bank]     = fetch_request[bank];
    assign fetch_grant[bank + 6] = fetch_request[bank + 6] && !fetch_request[bank];
    assign ahead_grant[bank]     = ahead_request[bank] && !fetch_request[bank] && !fetch_request[bank + 6];
    assign ahead_grant[bank + 6] = ahead_request[bank + 6] && !ahead_request[bank] && !fetch_request[bank] && !fetch_request[bank + 6];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_request <= '0;
      ahead_request <= '0;
    end else begin
      fetch_request <= fetch_start ? fetch_mask : fetch_request & ~fetch_grant;
      ahead_request <= ahead_start ? ahead_mask : ahead_request & ~ahead_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_buffer_q <= fetch_buffer;
      fetch_word_q   <= fetch_word;
    end
    if (ahead_start) begin
      ahead_buffer_q <= ahead_buffer;
      ahead_word_q   <= ahead_word;
      ahead_short_q  <= ahead_short;
    end
  end

  // Register the read port in the macro channel

  logic [5:0] grant_slot;
  logic [5:0] grant_ahead;
  logic [5:0] return_valid;
  logic [5:0] return_slot;
  logic [5:0] return_ahead;

  for (genvar bank = 0; bank < 6; bank++) begin : port
    logic any_grant;

    assign any_grant         = fetch_grant[bank] || fetch_grant[bank + 6] || ahead_grant[bank] || ahead_grant[bank + 6];
    assign grant_slot[bank]  = fetch_grant[bank + 6] || ahead_grant[bank + 6];
    assign grant_ahead[bank] = ahead_grant[bank] || ahead_grant[bank + 6];

    always_ff @(posedge clk) begin
      if (rst) begin
        read_enable[bank] <= 1'b0;
      end else begin
        read_enable[bank] <= any_grant;
      end
    end

    always_ff @(posedge clk) begin
      if (grant_ahead[bank]) begin
        read_address[bank] <= {ahead_buffer_q, grant_slot[bank], ahead_word_q};
      end else begin
        read_address[bank] <= {fetch_buffer_q, grant_slot[bank], fetch_word_q};
      end
    end

    // Follow the read to the macro output
    always_ff @(posedge clk) begin
      if (rst) begin
        return_valid[bank] <= 1'b0;
      end else begin
        return_valid[bank] <= read_enable[bank];
      end
    end

    logic issued_slot;
    logic issued_ahead;

    always_ff @(posedge clk) begin
      issued_slot         <= grant_slot[bank];
      issued_ahead        <= grant_ahead[bank];
      return_slot[bank]   <= issued_slot;
      return_ahead[bank]  <= issued_ahead;
    end
  end

  // Prefetch registers

  logic [63:0] current [12];
  logic [63:0] next [12];

  for (genvar column = 0; column < 12; column++) begin : prefetch
    localparam int BANK = column % 6;
    localparam logic SLOT = (column >= 6);

    logic refill;
    logic capture;

    assign refill  = return_valid[BANK] && !return_ahead[BANK] && (return_slot[BANK] == SLOT);
    assign capture = return_valid[BANK] && return_ahead[BANK] && (return_slot[BANK] == SLOT);

    always_ff @(posedge clk) begin
      if (rst) begin
        next_ready[column]    <= 1'b0;
        ahead_waiting[column] <= 1'b0;
      end else begin
        if (load) begin
          next_ready[column] <= 1'b0;
        end else if (refill) begin
          next_ready[column] <= 1'b1;
        end
        if (ahead_start) begin
          ahead_waiting[column] <= ahead_mask[column];
        end else if (capture) begin
          ahead_waiting[column] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (refill) begin
        next[column] <= read_data[BANK];
      end
      if (load) begin
        current[column] <= next[column];
      end
      // Row Nr - 1 is bit 5 of word 21 for 1,350 rows and bit 40 of word 31 for 2,025
      if (capture) begin
        ahead_row[column] <= ahead_short_q ? read_data[BANK][5] : read_data[BANK][40];
      end
    end

    // Take one or two rows at the shared pointer
    assign row_even[column] = current[column][pointer];

    if (column < 8) begin : two_rows
      assign row_odd[column] = current[column][pointer | 6'd1];
    end
  end

  assign ahead_done = (ahead_waiting == 12'd0) && (ahead_request == 12'd0);

endmodule
