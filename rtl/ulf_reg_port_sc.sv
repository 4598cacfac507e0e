// Register port, slow-control side

module ulf_reg_port_sc (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic [15:0] acknowledge_data
);

  logic acknowledge_seen;

  ulf_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // Take a request once the word side has dropped its last acknowledge
  // Read data crosses only on the synchronized acknowledge, so reg_rdata is still while reg_ack is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (!request && !reg_ack) begin
      request <= reg_req & ~acknowledge_seen;
    end else if (request) begin
      if (acknowledge_seen) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
      end
    end else if (!reg_req && !acknowledge_seen) begin
      reg_ack <= 1'b0;
    end
  end

  // Hold the request and the read data in registers that no reset clears
  always_ff @(posedge clk) begin
    if (!request && !reg_ack && reg_req && !acknowledge_seen) begin
      request_write <= reg_we;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
    if (request && acknowledge_seen) begin
      reg_rdata <= acknowledge_data;
    end
  end

endmodule
