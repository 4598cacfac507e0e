// Memory test collar of the interleaver

module ulf_top_bist_collar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sram_enable,
  input  logic         port_b,
  input  logic         write,
  input  logic         read,
  input  logic [7:0]   address,
  input  logic         data,
  input  logic         clear,

  input  logic [223:0] port_a_data,
  input  logic [223:0] read_row,

  output logic [6:0]   bist_enable,
  output logic [6:0]   bist_a_men,
  output logic [6:0]   bist_a_wen,
  output logic [6:0]   bist_a_ren,
  output logic [6:0]   bist_b_men,
  output logic [6:0]   bist_b_wen,
  output logic [6:0]   bist_b_ren,
  output logic [55:0]  bist_address,
  output logic [6:0]   bist_data,
  output logic [6:0]   fail
);

  logic [2:0] check_a;
  logic [2:0] check_b;
  logic [2:0] expected;
  logic       capture_clk;

  // Follow each read from the pin registers to its compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a <= '0;
      check_b <= '0;
      expected <= '0;
    end else begin
      check_a <= {check_a[1:0], read & ~port_b};
      check_b <= {check_b[1:0], read & port_b};
      expected <= {expected[1:0], data};
    end
  end

  // Open the port A capture only in the cycle its read data arrives
  ulf_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (check_a[1]),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  for (genvar k = 0; k < 7; k++) begin : g_sram
    logic [31:0] captured;
    logic [31:0] compared;
    logic        mismatch;

    // Register the test command beside the SRAM
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_enable[k] <= 1'b0;
        bist_a_men[k] <= 1'b0;
        bist_a_wen[k] <= 1'b0;
        bist_a_ren[k] <= 1'b0;
        bist_b_men[k] <= 1'b0;
        bist_b_wen[k] <= 1'b0;
        bist_b_ren[k] <= 1'b0;
        bist_address[8*k +: 8] <= '0;
        bist_data[k] <= 1'b0;
      end else begin
        bist_enable[k] <= sram_enable;
        bist_a_men[k] <= ~port_b & (write | read);
        bist_a_wen[k] <= ~port_b & write;
        bist_a_ren[k] <= ~port_b & read;
        bist_b_men[k] <= port_b & (write | read);
        bist_b_wen[k] <= port_b & write;
        bist_b_ren[k] <= port_b & read;
        bist_address[8*k +: 8] <= address;
        bist_data[k] <= data;
      end
    end

    // Capture port A straight from the SRAM pins
    always_ff @(posedge capture_clk) begin
      captured <= port_a_data[32*k +: 32];
    end

    // Compare the read word with the expected value on every bit
    assign compared = check_a[2] ? captured : read_row[32*k +: 32];
    assign mismatch = (check_a[2] | check_b[2]) & (|(compared ^ {32{expected[2]}}));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail[k] <= 1'b0;
      end else if (clear) begin
        fail[k] <= 1'b0;
      end else begin
        fail[k] <= fail[k] | mismatch;
      end
    end
  end

endmodule
