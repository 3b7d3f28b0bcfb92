// SRAM port duty probe

// The wrappers carry no reset, so every cycle of their clock is counted, the
// reset cycles at the start of a run included.
module duty_probe #(
  parameter bit SINGLE_PORT = 1'b0
) (
  input logic clk,
  input logic first_enable,
  input logic second_enable
);

  longint unsigned cycles = 0;
  longint unsigned first_count = 0;
  longint unsigned second_count = 0;
  longint unsigned read_count = 0;
  longint unsigned write_count = 0;
  string path;

  // count enables at each clock edge
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (first_enable === 1'b1) begin
      first_count <= first_count + 1;
    end
    if (second_enable === 1'b1) begin
      second_count <= second_count + 1;
    end
    if (SINGLE_PORT && first_enable === 1'b1 && second_enable === 1'b1) begin
      write_count <= write_count + 1;
    end
    if (SINGLE_PORT && first_enable === 1'b1 && second_enable === 1'b0) begin
      read_count <= read_count + 1;
    end
  end

  // print the counts under the wrapper's own path
  // The block declares nothing, because a declaration makes it a scope of its own, which %m would name.
  final begin
    path = $sformatf("%m");
    for (int index = path.len() - 1; index >= 0; index--) begin
      if (path.getc(index) == ".") begin
        path = path.substr(0, index - 1);
        break;
      end
    end
    if (SINGLE_PORT) begin
      $display("duty: %s ce %0d read %0d write %0d of %0d cycles", path, first_count, read_count, write_count,
               cycles);
    end else begin
      $display("duty: %s read %0d write %0d of %0d cycles", path, first_count, second_count, cycles);
    end
  end

endmodule

bind bicm_rf128x64 duty_probe u_duty_probe (
  .clk           (clk),
  .first_enable  (read_enable),
  .second_enable (write_enable)
);

bind bicm_rf64x64 duty_probe u_duty_probe (
  .clk           (clk),
  .first_enable  (read_enable),
  .second_enable (write_enable)
);

bind bicm_sp256x64 duty_probe #(.SINGLE_PORT(1'b1)) u_duty_probe (
  .clk           (clk),
  .first_enable  (ce),
  .second_enable (we)
);
