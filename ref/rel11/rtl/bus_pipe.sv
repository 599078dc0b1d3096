// Pass-through bus from the head-end interface to the transmit framers.
module bus_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bus_in_valid,
  input  logic [127:0] bus_in_data,
  output logic         bus_out_valid,
  output logic [127:0] bus_out_data,
  output logic [31:0]  bus_count
);

  // VALID STAGES
  logic first_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      bus_out_valid <= 1'b0;
    end else begin
      first_valid <= bus_in_valid;
      bus_out_valid <= first_valid;
    end
  end

  // DATA STAGES
  // Each data stage loads only with its valid, so bus_out_data holds the last word.
  logic         first_clk;
  logic         second_clk;
  logic [127:0] first_data;

  deq_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (bus_in_valid),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  deq_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (first_valid),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_data <= '0;
    end else begin
      first_data <= bus_in_data;
    end
  end

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_out_data <= '0;
    end else begin
      bus_out_data <= first_data;
    end
  end

  // WORD COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_count <= '0;
    end else if (first_valid) begin
      bus_count <= bus_count + 32'd1;
    end
  end

endmodule
