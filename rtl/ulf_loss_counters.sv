// Loss counters

module ulf_loss_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] drop,
  input  logic [15:0] discard,
  input  logic [3:0]  cnt_sel,
  input  logic        cnt_read,

  output logic [15:0] cnt_value,
  output logic        loss_flag
);

  logic [3:0]        select;
  logic              read;
  logic [15:0]       clear;
  logic [15:0]       counter_clk;
  logic [15:0][15:0] count;

  // Register the read request, decoded per counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
      read <= 1'b0;
      clear <= '0;
    end else begin
      select <= cnt_sel;
      read <= cnt_read;
      for (int c = 0; c < 16; c++) begin
        clear[c] <= cnt_read & (cnt_sel == 4'(c));
      end
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_counter
    logic [1:0]  increment;
    logic [16:0] sum;
    logic [15:0] value;

    // Add both losses of the cycle
    assign increment = {drop[c] & discard[c], drop[c] ^ discard[c]};
    assign sum = {1'b0, value} + 17'(increment);

    ulf_clock_gate u_gate (
      .clk       (clk),
      .enable    (clear[c] | drop[c] | discard[c]),
      .scan_en   (scan_en),
      .gated_clk (counter_clk[c])
    );

    // Restart from the losses of the read cycle, or saturate at all ones
    always_ff @(posedge counter_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear[c]) begin
        value <= 16'(increment);
      end else begin
        value <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end

    assign count[c] = value;
  end

  // Return the selected count and flag any loss of the group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_value <= '0;
      loss_flag <= 1'b0;
    end else begin
      if (read) begin
        cnt_value <= count[select];
      end
      loss_flag <= |(drop | discard);
    end
  end

endmodule
