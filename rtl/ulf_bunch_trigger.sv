// Bunch counter and trigger window

module ulf_bunch_trigger (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        trg_accept,
  input  logic        trg_bunch_reset,
  input  logic [7:0]  trigger_window,

  output logic [7:0]  bunch_next,
  output logic [31:0] bunch_count,
  output logic [3:0]  thr_select
);

  // Start from 0 in the cycle that the registered pulse reaches, two cycles after the pins
  localparam logic [7:0] BUNCH_AFTER_RESET = 8'd0;

  logic       accept;
  logic       bunch_reset;
  logic [7:0] bunch;
  logic [7:0] window;
  logic [7:0] window_next;

  // Register the west-edge inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
      bunch_reset <= 1'b0;
    end else begin
      accept <= trg_accept;
      bunch_reset <= trg_bunch_reset;
    end
  end

  // Count the bunch of the current cycle
  assign bunch_next = bunch_reset ? BUNCH_AFTER_RESET : bunch + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bunch <= '0;
    end else begin
      bunch <= bunch_next;
    end
  end

  // Open the window for the programmed number of bunches after each accept
  always_comb begin
    if (accept) begin
      window_next = trigger_window;
    end else if (window != 8'd0) begin
      window_next = window - 8'd1;
    end else begin
      window_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= window_next;
    end
  end

  // Drive each partition from its own counter copy and window flag
  for (genvar g = 0; g < 4; g++) begin : g_group
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bunch_count[8*g +: 8] <= '0;
        thr_select[g] <= 1'b0;
      end else begin
        bunch_count[8*g +: 8] <= bunch_reset ? BUNCH_AFTER_RESET : bunch_count[8*g +: 8] + 8'd1;
        thr_select[g] <= window_next != 8'd0;
      end
    end
  end

endmodule
