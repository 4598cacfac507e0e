// Readout receive FIFO

module ulf_receive_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        halt,

  input  logic [55:0] rd_data,
  input  logic [7:0]  rd_tag,
  input  logic        rd_valid,
  output logic        rd_credit,

  input  logic        pop,
  output logic        not_empty,
  output logic [63:0] head
);

  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic             take;
  logic [3:0][63:0] entry;

  // Take a word unless the memory test runs
  assign take = rd_valid & ~halt;

  // Write each entry straight from the partition pins on its own gated clock
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] stored;

    ulf_clock_gate u_gate (
      .clk       (clk),
      .enable    (take & (write_pointer[1:0] == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {rd_tag, rd_data};
    end

    assign entry[e] = stored;
  end

  // Move the pointers and return one credit for each word taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      rd_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(take);
      read_pointer <= read_pointer + 3'(pop);
      rd_credit <= pop;
    end
  end

  assign not_empty = write_pointer != read_pointer;
  assign head = entry[read_pointer[1:0]];

endmodule
