// Two-port 256x32 SRAM behavioural model

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [256];

  // Port selection by BIST enable
  logic        a_enable;
  logic        a_write;
  logic        a_read;
  logic [7:0]  a_address;
  logic [31:0] a_data;
  logic [31:0] a_mask;
  logic        b_enable;
  logic        b_write;
  logic        b_read;
  logic [7:0]  b_address;
  logic [31:0] b_data;
  logic [31:0] b_mask;

  assign a_enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_write   = a_enable & (A_BIST_EN ? A_BIST_WEN : A_WEN);
  assign a_read    = a_enable & (A_BIST_EN ? A_BIST_REN : A_REN);
  assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_mask    = A_BIST_EN ? A_BIST_BM : A_BM;
  assign b_enable  = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_write   = b_enable & (B_BIST_EN ? B_BIST_WEN : B_WEN);
  assign b_read    = b_enable & (B_BIST_EN ? B_BIST_REN : B_REN);
  assign b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_data    = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_mask    = B_BIST_EN ? B_BIST_BM : B_BM;

  // Fault hook
  bit          fault_here [ulf_tb_pkg::FAULT_SLOTS];
  int unsigned fault_generation_seen;

  initial begin
    fault_generation_seen = 32'hFFFF_FFFF;
  end

  // Match netlist paths too, whose escaped names print with a backslash and a space
  function automatic string plain_path(string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        plain = {plain, path.substr(i, i)};
      end
    end
    return plain;
  endfunction

  function automatic int find_text(string path, string text, int from);
    int length;
    length = text.len();
    if (length == 0) begin
      return -1;
    end
    for (int i = from; i + length <= path.len(); i++) begin
      if (path.substr(i, i + length - 1) == text) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Match the first level of a scope and then the rest, which a flattened netlist may prefix with u_
  function automatic bit scope_matches(string path, string scope);
    int dot;
    int head;
    string rest;
    if (find_text(path, scope, 0) >= 0) begin
      return 1'b1;
    end
    dot = find_text(scope, ".", 0);
    if (dot < 0 || dot + 1 >= scope.len()) begin
      return 1'b0;
    end
    head = find_text(path, scope.substr(0, dot), 0);
    if (head < 0) begin
      return 1'b0;
    end
    rest = scope.substr(dot + 1, scope.len() - 1);
    return find_text(path, {"u_", rest}, head + dot + 1) == head + dot + 1;
  endfunction

  function automatic logic [31:0] faulty(int unsigned port, logic [7:0] address, logic [31:0] value);
    logic [31:0] result;
    result = value;
    if (ulf_tb_pkg::sram_fault_enable) begin
      if (ulf_tb_pkg::sram_fault_generation != fault_generation_seen) begin
        fault_generation_seen = ulf_tb_pkg::sram_fault_generation;
        for (int f = 0; f < ulf_tb_pkg::FAULT_SLOTS; f++) begin
          fault_here[f] = f < int'(ulf_tb_pkg::sram_fault_count)
                          && scope_matches(plain_path($sformatf("%m")), ulf_tb_pkg::sram_fault_scope[f]);
        end
      end
      for (int f = 0; f < int'(ulf_tb_pkg::sram_fault_count); f++) begin
        if (fault_here[f] && int'(address) == ulf_tb_pkg::sram_fault_address[f]
            && (ulf_tb_pkg::sram_fault_port[f] == ulf_tb_pkg::FAULT_PORT_BOTH || ulf_tb_pkg::sram_fault_port[f] == port)) begin
          result[ulf_tb_pkg::sram_fault_bit[f]] = ulf_tb_pkg::sram_fault_value[f];
          ulf_tb_pkg::sram_fault_hits[f]++;
        end
      end
    end
    return result;
  endfunction

  // Port collision and BIST enable quiet cycles
  logic a_bist_before;
  logic b_bist_before;
  logic a_active_before;
  logic b_active_before;

  initial begin
    a_bist_before = 1'b0;
    b_bist_before = 1'b0;
    a_active_before = 1'b0;
    b_active_before = 1'b0;
  end

  // Interleaver blocks are the address halves, and a partition's derandomizer is one ring
  bit block_check;
  initial begin
    block_check = !scope_matches($sformatf("%m"), ulf_tb_pkg::sram_block_check_skip);
  end

  always @(posedge A_CLK) begin
    if (ulf_tb_pkg::sram_checks_armed && a_enable && b_enable && (a_read || a_write) && (b_read || b_write) && a_address == b_address) begin
      $error("%m: ports A and B address row %0d in one cycle", a_address);
    end
    if (ulf_tb_pkg::sram_checks_armed && block_check && !A_BIST_EN && !B_BIST_EN && a_enable && b_enable && (a_read || a_write) && (b_read || b_write)
        && a_address[7] == b_address[7]) begin
      $error("%m: ports A and B address block %0d in one cycle", a_address[7]);
    end
    if (ulf_tb_pkg::sram_checks_armed && A_BIST_EN !== a_bist_before && ((a_read || a_write) || a_active_before)) begin
      $error("%m: port A access next to a change of A_BIST_EN");
    end
    a_bist_before <= A_BIST_EN;
    a_active_before <= a_read | a_write;
  end

  always @(posedge B_CLK) begin
    if (ulf_tb_pkg::sram_checks_armed && B_BIST_EN !== b_bist_before && ((b_read || b_write) || b_active_before)) begin
      $error("%m: port B access next to a change of B_BIST_EN");
    end
    b_bist_before <= B_BIST_EN;
    b_active_before <= b_read | b_write;
  end

  // Port A
  always @(posedge A_CLK) begin
    if (a_write) begin
      memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
    end
    if (a_read && a_write) begin
      A_DOUT <= faulty(ulf_tb_pkg::FAULT_PORT_A, a_address, (memory[a_address] & ~a_mask) | (a_data & a_mask));
    end else if (a_read) begin
      A_DOUT <= faulty(ulf_tb_pkg::FAULT_PORT_A, a_address, memory[a_address]);
    end
  end

  // Port B
  always @(posedge B_CLK) begin
    if (b_write) begin
      memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
    end
    if (b_read && b_write) begin
      B_DOUT <= faulty(ulf_tb_pkg::FAULT_PORT_B, b_address, (memory[b_address] & ~b_mask) | (b_data & b_mask));
    end else if (b_read) begin
      B_DOUT <= faulty(ulf_tb_pkg::FAULT_PORT_B, b_address, memory[b_address]);
    end
  end

endmodule
