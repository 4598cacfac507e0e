// Memory test controller

module ulf_mbist_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,
  output logic        mbist_active,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [10:0] fail_map,

  output logic        sram_enable,
  output logic        port_b,
  output logic        write,
  output logic        read,
  output logic [7:0]  address,
  output logic        data,
  output logic        clear,
  input  logic [6:0]  top_fail,

  output logic [3:0]  mbist_sram_en,
  output logic [3:0]  mbist_port_b,
  output logic [3:0]  mbist_write,
  output logic [3:0]  mbist_read,
  output logic [31:0] mbist_addr,
  output logic [3:0]  mbist_data,
  output logic [3:0]  mbist_clear,
  input  logic [3:0]  group_fail
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CLEAR = 3'd1;
  localparam logic [2:0] ENTER = 3'd2;
  localparam logic [2:0] MARCH = 3'd3;
  localparam logic [2:0] LEAVE = 3'd4;
  localparam logic [2:0] SETTLE = 3'd5;
  localparam logic [2:0] DONE = 3'd6;

  // Cycles from the last read to a settled fail flag at the partitions, with margin
  localparam logic [4:0] SETTLE_CYCLES = 5'd16;

  logic [2:0] state;
  logic [4:0] wait_count;
  logic       aborted;
  logic       march_port;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] march_address;
  logic       two_ops;
  logic       op_write;
  logic       op_data;
  logic       last_address;
  logic       next_down;
  logic [3:0] group_fail_seen;

  // Register the mode pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_active <= 1'b0;
    end else begin
      mbist_active <= mbist_en;
    end
  end

  // Decode March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign op_write = (element == 3'd0) | second_op;
  assign op_data = op_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign last_address = (element == 3'd3 || element == 3'd4) ? (march_address == 8'd0) : (&march_address);
  assign next_down = (element == 3'd2) | (element == 3'd3);

  // Step through clear, enable, both ports' marches, disable and settle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      aborted <= 1'b0;
      march_port <= 1'b0;
      element <= '0;
      second_op <= 1'b0;
      march_address <= '0;
      mbist_done <= 1'b0;
    end else begin
      wait_count <= wait_count + 5'd1;
      case (state)
        IDLE: begin
          aborted <= 1'b0;
          march_port <= 1'b0;
          element <= '0;
          second_op <= 1'b0;
          march_address <= '0;
          if (mbist_active) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= ENTER;
          wait_count <= '0;
        end
        ENTER: begin
          if (!mbist_active) begin
            aborted <= 1'b1;
            state <= LEAVE;
            wait_count <= '0;
          end else if (wait_count == 5'd3) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (!mbist_active) begin
            aborted <= 1'b1;
            state <= LEAVE;
            wait_count <= '0;
          end else if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              march_address <= (element == 3'd3 || element == 3'd4) ? march_address - 8'd1 : march_address + 8'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              march_address <= next_down ? 8'hFF : 8'h00;
            end else if (!march_port) begin
              march_port <= 1'b1;
              element <= '0;
              march_address <= '0;
            end else begin
              state <= LEAVE;
              wait_count <= '0;
            end
          end
        end
        LEAVE: begin
          if (!mbist_active) begin
            aborted <= 1'b1;
          end
          if (wait_count == 5'd3) begin
            state <= (aborted || !mbist_active) ? IDLE : SETTLE;
            wait_count <= '0;
          end
        end
        SETTLE: begin
          // Look at the pin as well, so that a stop sampled at the edge that would raise mbist_done keeps it low
          if (!mbist_active || !mbist_en) begin
            state <= IDLE;
          end else if (wait_count == SETTLE_CYCLES) begin
            state <= DONE;
            mbist_done <= 1'b1;
          end
        end
        default: begin
          if (!mbist_active) begin
            state <= IDLE;
            mbist_done <= 1'b0;
          end
        end
      endcase
    end
  end

  // Register the command, with two quiet cycles on each side of the enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      port_b <= 1'b0;
      write <= 1'b0;
      read <= 1'b0;
      address <= '0;
      data <= 1'b0;
      clear <= 1'b0;
    end else begin
      sram_enable <= (state == ENTER) | (state == MARCH) | ((state == LEAVE) & (wait_count < 5'd2));
      port_b <= march_port;
      write <= (state == MARCH) & mbist_active & op_write;
      read <= (state == MARCH) & mbist_active & ~op_write;
      address <= march_address;
      data <= op_data;
      clear <= state == CLEAR;
    end
  end

  // Copy the command into the boundary registers of each partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_sram_en <= '0;
      mbist_port_b <= '0;
      mbist_write <= '0;
      mbist_read <= '0;
      mbist_addr <= '0;
      mbist_data <= '0;
      mbist_clear <= '0;
      group_fail_seen <= '0;
    end else begin
      mbist_sram_en <= {4{sram_enable}};
      mbist_port_b <= {4{port_b}};
      mbist_write <= {4{write}};
      mbist_read <= {4{read}};
      mbist_addr <= {4{address}};
      mbist_data <= {4{data}};
      mbist_clear <= {4{clear}};
      group_fail_seen <= group_fail;
    end
  end

  // Report the fail map and the pins
  assign fail_map = {group_fail_seen, top_fail};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= 1'b0;
    end else begin
      mbist_fail <= |fail_map;
    end
  end

endmodule
