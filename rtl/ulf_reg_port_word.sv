// Register port, word side

module ulf_reg_port_word (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [15:0] request_data,
  output logic        acknowledge,
  output logic [15:0] acknowledge_data,

  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [15:0] access_data,
  input  logic        done,
  input  logic [15:0] read_data
);

  logic request_seen;
  logic busy;
  logic start;

  ulf_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Perform each request once, and acknowledge until the request falls
  assign start = request_seen & ~busy & ~acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      if (done) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Copy the held request and keep the read data in registers that no reset clears
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
    if (done) begin
      acknowledge_data <= read_data;
    end
  end

endmodule
