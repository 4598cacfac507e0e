// Memory test collar

module ulf_bist_collar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             mbist_en,

  input  logic             mbist_sram_en,
  input  logic             mbist_port_b,
  input  logic             mbist_write,
  input  logic             mbist_read,
  input  logic [7:0]       mbist_addr,
  input  logic             mbist_data,
  input  logic             mbist_clear,
  output logic             mbist_fail,

  output logic             functional_enable,
  output logic [1:0]       bist_en,
  output logic [1:0]       bist_a_men,
  output logic [1:0]       bist_a_wen,
  output logic [1:0]       bist_a_ren,
  output logic [1:0]       bist_b_men,
  output logic [1:0]       bist_b_wen,
  output logic [1:0]       bist_b_ren,
  output logic [1:0][7:0]  bist_addr,
  output logic [1:0]       bist_data,
  output logic [1:0]       bist_b_capture,
  input  logic [1:0][31:0] a_rdata,
  input  logic [1:0][31:0] b_captured
);

  logic             functional_hold;
  logic [4:0]       request_seen;
  logic             clear;
  logic [1:0]       a_pending;
  logic [1:0]       b_pending;
  logic [1:0]       expected_pending;
  logic [1:0]       a_compare;
  logic [1:0]       b_compare;
  logic [1:0]       expected;
  logic [1:0]       capture_clk;
  logic [1:0]       mismatch;

  // Give each SRAM its own command registers, placed on its clock branch.
  // The keep attribute stops synthesis from merging the two copies.
  for (genvar s = 0; s < 2; s++) begin : g_command
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_en[s] <= 1'b0;
        bist_a_men[s] <= 1'b0;
        bist_a_wen[s] <= 1'b0;
        bist_a_ren[s] <= 1'b0;
        bist_b_men[s] <= 1'b0;
        bist_b_wen[s] <= 1'b0;
        bist_b_ren[s] <= 1'b0;
        bist_addr[s] <= '0;
        bist_data[s] <= 1'b0;
      end else begin
        bist_en[s] <= mbist_sram_en;
        bist_a_men[s] <= ~mbist_port_b & (mbist_write | mbist_read);
        bist_a_wen[s] <= ~mbist_port_b & mbist_write;
        bist_a_ren[s] <= ~mbist_port_b & mbist_read;
        bist_b_men[s] <= mbist_port_b & (mbist_write | mbist_read);
        bist_b_wen[s] <= mbist_port_b & mbist_write;
        bist_b_ren[s] <= mbist_port_b & mbist_read;
        bist_addr[s] <= mbist_addr;
        bist_data[s] <= mbist_data;
      end
    end
  end

  // Hold the functional enables in the stage that drives BIST_EN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      functional_hold <= 1'b0;
      clear <= 1'b0;
    end else begin
      functional_hold <= mbist_sram_en | bist_en[0];
      clear <= mbist_clear;
    end
  end

  // Keep the mode pin's last five samples. A sample that starts a test raises BIST_EN here five edges later, through
  // the controller's pin register, its clear and enter states, its command register and the partition's boundary
  // register, so a test stopped within that time still finds the functional enables off when BIST_EN rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= '0;
    end else begin
      request_seen <= {request_seen[3:0], mbist_en};
    end
  end

  // Release the functional enables one cycle after BIST_EN falls
  assign functional_enable = ~mbist_en & ~(|request_seen) & ~functional_hold;

  // Follow each test read to its capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_pending <= '0;
      b_pending <= '0;
      expected_pending <= '0;
      a_compare <= '0;
      b_compare <= '0;
      expected <= '0;
    end else begin
      a_pending <= bist_en & bist_a_ren;
      b_pending <= bist_en & bist_b_ren;
      expected_pending <= bist_data;
      a_compare <= a_pending;
      b_compare <= b_pending;
      expected <= expected_pending;
    end
  end

  assign bist_b_capture = b_pending;

  for (genvar s = 0; s < 2; s++) begin : g_sram
    logic [31:0] a_captured;

    // Capture port A straight from the SRAM pins, as only the test reads it
    ulf_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (a_pending[s]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk[s])
    );

    always_ff @(posedge capture_clk[s]) begin
      a_captured <= a_rdata[s];
    end

    // Compare against the expected bit over the whole word
    assign mismatch[s] = (a_compare[s] & (a_captured != {32{expected[s]}}))
                       | (b_compare[s] & (b_captured[s] != {32{expected[s]}}));
  end

  // Keep the failure until cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= 1'b0;
    end else if (clear) begin
      mbist_fail <= 1'b0;
    end else begin
      mbist_fail <= mbist_fail | (|mismatch);
    end
  end

endmodule
