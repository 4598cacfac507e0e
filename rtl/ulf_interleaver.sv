// Row interleaver

module ulf_interleaver (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [223:0] write_row,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [223:0] read_row,
  output logic [223:0] port_a_data,

  input  logic [6:0]   bist_enable,
  input  logic [6:0]   bist_a_men,
  input  logic [6:0]   bist_a_wen,
  input  logic [6:0]   bist_a_ren,
  input  logic [6:0]   bist_b_men,
  input  logic [6:0]   bist_b_wen,
  input  logic [6:0]   bist_b_ren,
  input  logic [55:0]  bist_address,
  input  logic [6:0]   bist_data
);

  for (genvar k = 0; k < 7; k++) begin : g_sram
    logic        write_enable_pin;
    logic [7:0]  write_address_pin;
    logic [31:0] write_data_pin;
    logic        read_enable_pin;
    logic [7:0]  read_address_pin;
    logic [31:0] read_data;
    logic [31:0] read_data_pin;

    // Register the commands beside the SRAM
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_enable_pin <= 1'b0;
        read_enable_pin <= 1'b0;
      end else begin
        write_enable_pin <= write_enable;
        read_enable_pin <= read_enable;
      end
    end

    always_ff @(posedge clk) begin
      write_address_pin <= write_address;
      write_data_pin <= write_row[32*k +: 32];
      read_address_pin <= read_address;
    end

    ulf_sram_2p u_sram (
      .clk          (clk),
      .a_men        (write_enable_pin),
      .a_wen        (write_enable_pin),
      .a_ren        (1'b0),
      .a_addr       (write_address_pin),
      .a_wdata      (write_data_pin),
      .a_rdata      (port_a_data[32*k +: 32]),
      .b_men        (read_enable_pin),
      .b_wen        (1'b0),
      .b_ren        (read_enable_pin),
      .b_addr       (read_address_pin),
      .b_wdata      (32'd0),
      .b_rdata      (read_data),
      .bist_en      (bist_enable[k]),
      .bist_a_men   (bist_a_men[k]),
      .bist_a_wen   (bist_a_wen[k]),
      .bist_a_ren   (bist_a_ren[k]),
      .bist_a_addr  (bist_address[8*k +: 8]),
      .bist_a_wdata ({32{bist_data[k]}}),
      .bist_b_men   (bist_b_men[k]),
      .bist_b_wen   (bist_b_wen[k]),
      .bist_b_ren   (bist_b_ren[k]),
      .bist_b_addr  (bist_address[8*k +: 8]),
      .bist_b_wdata ({32{bist_data[k]}})
    );

    // Capture port B at the pins in every cycle
    always_ff @(posedge clk) begin
      read_data_pin <= read_data;
    end

    assign read_row[32*k +: 32] = read_data_pin;
  end

endmodule
