// Channel ingest FIFO

module ulf_channel_fifo #(
  parameter int DEPTH = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enable,
  input  logic        hold,
  input  logic        hit_valid,
  input  logic [23:0] hit_data,
  input  logic [7:0]  bunch,
  input  logic [7:0]  cycle_count,
  input  logic        pop,

  output logic        not_empty,
  output logic        has_second,
  output logic        drop,
  output logic [7:0]  last_cycle,
  output logic [23:0] popped_hit,
  output logic [7:0]  popped_arrival
);

  logic [DEPTH-1:0]       occupied;
  logic [DEPTH-1:0]       read_select;
  logic [DEPTH-1:0]       write_select;
  logic [DEPTH-1:0]       popped_select;
  logic [DEPTH-1:0]       entry_clk;
  logic [DEPTH-1:0][31:0] entry_data;
  logic [31:0]            popped_word;
  logic                   full;
  logic                   push;
  logic                   push_clk;

  // Decode occupancy
  assign not_empty = occupied[0];
  assign has_second = occupied[1];
  assign full = occupied[DEPTH-1];

  // Accept or drop against the fill at the start of the cycle
  assign push = hit_valid & enable & ~hold & ~full;
  assign drop = hit_valid & enable & ~hold & full;

  // Store each entry on its own gated clock
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [31:0] stored;

    ulf_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & write_select[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored <= {bunch, hit_data};
    end

    assign entry_data[e] = stored;
  end

  // Track occupancy and both pointers, emptying the FIFO of a disabled channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
      read_select <= DEPTH'(1);
      write_select <= DEPTH'(1);
    end else if (!enable) begin
      occupied <= '0;
      read_select <= DEPTH'(1);
      write_select <= DEPTH'(1);
    end else begin
      if (push && !pop) begin
        occupied <= {occupied[DEPTH-2:0], 1'b1};
      end else if (pop && !push) begin
        occupied <= {1'b0, occupied[DEPTH-1:1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
    end
  end

  // Keep the cycle count of the last hit taken. A head alone in its FIFO is always that hit.
  ulf_clock_gate u_push_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (push_clk)
  );

  always_ff @(posedge push_clk) begin
    last_cycle <= cycle_count;
  end

  // Point back at the entry that the last pop left
  assign popped_select = {read_select[0], read_select[DEPTH-1:1]};

  // Select the popped entry
  always_comb begin
    popped_word = '0;
    for (int e = 0; e < DEPTH; e++) begin
      popped_word = popped_word | (entry_data[e] & {32{popped_select[e]}});
    end
  end

  assign popped_hit = popped_word[23:0];
  assign popped_arrival = popped_word[31:24];

endmodule
