// Derandomizer with credit-based readout

module ulf_derandomizer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hold,
  input  logic             functional_enable,

  input  logic             word_valid,
  input  logic [55:0]      slot,
  input  logic [7:0]       tag,
  output logic [8:0]       level,

  input  logic             rd_credit,
  output logic [55:0]      rd_data,
  output logic [7:0]       rd_tag,
  output logic             rd_valid,

  input  logic [1:0]       bist_en,
  input  logic [1:0]       bist_a_men,
  input  logic [1:0]       bist_a_wen,
  input  logic [1:0]       bist_a_ren,
  input  logic [1:0]       bist_b_men,
  input  logic [1:0]       bist_b_wen,
  input  logic [1:0]       bist_b_ren,
  input  logic [1:0][7:0]  bist_addr,
  input  logic [1:0]       bist_data,
  input  logic [1:0]       bist_b_capture,
  output logic [1:0][31:0] a_rdata,
  output logic [1:0][31:0] b_captured
);

  localparam int BUFFER_WORDS = 4;
  localparam int CREDITS = 4;

  logic                   write_request;
  logic                   read_request;
  logic [1:0]             write_enable;
  logic [1:0][7:0]        write_address;
  logic [1:0]             read_enable;
  logic [1:0][7:0]        read_address;
  logic [1:0][31:0]       write_data;
  logic [1:0][31:0]       read_data;
  logic                   read_pending;
  logic                   captured_valid;
  logic [1:0]             capture_clk;
  logic [2:0]             reserved;
  logic [2:0]             buffer_count;
  logic [1:0]             buffer_write;
  logic [1:0]             buffer_read;
  logic [BUFFER_WORDS-1:0]       buffer_clk;
  logic [BUFFER_WORDS-1:0][63:0] buffer_word;
  logic [63:0]                   head_word;
  logic                   credit;
  logic [2:0]             credit_count;
  logic                   send;
  logic                   output_clk;

  // Split the word over the two SRAMs, tag on top of SRAM 1
  assign write_data[0] = slot[31:0];
  assign write_data[1] = {tag, slot[55:32]};

  // Write a packed word unless the memory test holds the SRAMs
  assign write_request = word_valid & functional_enable;

  // Count words written and not yet read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else begin
      level <= level + 9'(write_request) - 9'(read_request);
    end
  end

  // Instantiate the two SRAMs, written on port A and read on port B
  for (genvar s = 0; s < 2; s++) begin : g_sram
    logic [31:0] captured;

    // Give each SRAM its own enable and address registers, placed on its clock branch.
    // The keep attribute stops synthesis from merging the two copies.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_enable[s] <= 1'b0;
        write_address[s] <= '0;
        read_enable[s] <= 1'b0;
        read_address[s] <= '0;
      end else begin
        write_enable[s] <= write_request;
        write_address[s] <= write_address[s] + 8'(write_enable[s]);
        read_enable[s] <= read_request;
        read_address[s] <= read_address[s] + 8'(read_enable[s]);
      end
    end

    ulf_sram_2p u_sram (
      .clk          (clk),
      .a_men        (write_enable[s]),
      .a_wen        (write_enable[s]),
      .a_ren        (1'b0),
      .a_addr       (write_address[s]),
      .a_wdata      (write_data[s]),
      .a_rdata      (a_rdata[s]),
      .b_men        (read_enable[s]),
      .b_wen        (1'b0),
      .b_ren        (read_enable[s]),
      .b_addr       (read_address[s]),
      .b_wdata      ('0),
      .b_rdata      (read_data[s]),
      .bist_en      (bist_en[s]),
      .bist_a_men   (bist_a_men[s]),
      .bist_a_wen   (bist_a_wen[s]),
      .bist_a_ren   (bist_a_ren[s]),
      .bist_a_addr  (bist_addr[s]),
      .bist_a_wdata ({32{bist_data[s]}}),
      .bist_b_men   (bist_b_men[s]),
      .bist_b_wen   (bist_b_wen[s]),
      .bist_b_ren   (bist_b_ren[s]),
      .bist_b_addr  (bist_addr[s]),
      .bist_b_wdata ({32{bist_data[s]}})
    );

    // Capture port B straight from the SRAM pins
    ulf_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (read_pending | bist_b_capture[s]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk[s])
    );

    always_ff @(posedge capture_clk[s]) begin
      captured <= read_data[s];
    end

    assign b_captured[s] = captured;
  end

  // Follow each read to its capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      read_pending <= read_enable[0];
      captured_valid <= read_pending;
    end
  end

  // Read ahead while the prefetch buffer has a free entry, counting reads in flight
  assign read_request = (level != 9'd0) & ((reserved != 3'(BUFFER_WORDS)) | send) & functional_enable;

  // Fill the prefetch buffer
  for (genvar e = 0; e < BUFFER_WORDS; e++) begin : g_buffer
    logic [63:0] stored;

    ulf_clock_gate u_gate (
      .clk       (clk),
      .enable    (captured_valid & (buffer_write == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk[e])
    );

    always_ff @(posedge buffer_clk[e]) begin
      stored <= {b_captured[1], b_captured[0]};
    end

    assign buffer_word[e] = stored;
  end

  // Send a word while a credit is held or arrives in this cycle
  assign send = (buffer_count != 3'd0) & ((credit_count != 3'd0) | credit) & ~hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 1'b0;
      credit_count <= 3'(CREDITS);
      reserved <= '0;
      buffer_count <= '0;
      buffer_write <= '0;
      buffer_read <= '0;
      rd_valid <= 1'b0;
    end else begin
      credit <= rd_credit;
      credit_count <= credit_count + 3'(credit) - 3'(send);
      reserved <= reserved + 3'(read_request) - 3'(send);
      buffer_count <= buffer_count + 3'(captured_valid) - 3'(send);
      buffer_write <= buffer_write + 2'(captured_valid);
      buffer_read <= buffer_read + 2'(send);
      rd_valid <= send;
    end
  end

  // Load the output register from the buffer head
  assign head_word = buffer_word[buffer_read];

  ulf_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
      rd_tag <= '0;
    end else begin
      rd_data <= head_word[55:0];
      rd_tag <= head_word[63:56];
    end
  end

endmodule
