// Register file

module ulf_register_file (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [15:0] access_data,
  output logic        done,
  output logic [15:0] read_data,

  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [10:0] mbist_fail_map,
  output logic [7:0]  trigger_window,

  output logic [63:0] cfg_enable,
  output logic [63:0] cfg_low_priority,
  output logic [31:0] cfg_thr_low,
  output logic [31:0] cfg_thr_high,
  output logic [27:0] cfg_half_wait,
  output logic [15:0] cnt_sel,
  output logic [3:0]  cnt_read,
  input  logic [63:0] cnt_value
);

  localparam logic [11:0] ULF_ID_BASE = 12'hCE5;
  localparam logic [3:0] REVISION = 4'h1;
  localparam logic [7:0] THRESHOLD_LIMIT = 8'd247;

  logic        read;
  logic        write;
  logic        loss_read;
  logic [6:0]  half_wait;
  logic [15:0] local_data;
  logic [15:0] local_held;
  logic [15:0] global_held;
  logic [63:0] group_held;
  logic [3:0]  held_select;
  logic [15:0] read_held;
  logic [4:0]  pending;
  logic        loss_pending;
  logic [1:0]  loss_group;
  logic [63:0] loss_value;
  logic [7:0]  low_written;
  logic [7:0]  high_written;
  logic [3:0]  revision;

  // Take the revision from ID cells, which a metal-only change can set
  for (genvar i = 0; i < 4; i++) begin : g_revision
    ulf_id_cell #(.VALUE(REVISION[i])) u_id (.value(revision[i]));
  end

  assign read = access & ~access_write;
  assign write = access & access_write;
  assign loss_read = read & (access_address[7:6] == 2'b10);

  // Clamp written thresholds below the level at which picking stops
  assign low_written = (access_data[7:0] > THRESHOLD_LIMIT) ? THRESHOLD_LIMIT : access_data[7:0];
  assign high_written = (access_data[15:8] > THRESHOLD_LIMIT) ? THRESHOLD_LIMIT : access_data[15:8];

  // Write the global configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_wait <= 7'h20;
      trigger_window <= 8'h10;
    end else if (write) begin
      if (access_address == 8'h01) begin
        half_wait <= access_data[6:0];
      end
      if (access_address == 8'h02) begin
        trigger_window <= access_data[7:0];
      end
    end
  end

  // Keep each group's configuration in registers that drive its ports
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic group_write;

    assign group_write = write & (access_address[7:4] == 4'h1) & (access_address[3:2] == 2'(g));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_enable[16*g +: 16] <= 16'hFFFF;
        cfg_low_priority[16*g +: 16] <= '0;
        cfg_thr_low[8*g +: 8] <= 8'h80;
        cfg_thr_high[8*g +: 8] <= 8'hC0;
        cfg_half_wait[7*g +: 7] <= 7'h20;
        cnt_sel[4*g +: 4] <= '0;
        cnt_read[g] <= 1'b0;
        loss_value[16*g +: 16] <= '0;
      end else begin
        if (group_write && access_address[1:0] == 2'd0) begin
          cfg_enable[16*g +: 16] <= access_data;
        end
        if (group_write && access_address[1:0] == 2'd1) begin
          cfg_low_priority[16*g +: 16] <= access_data;
        end
        if (group_write && access_address[1:0] == 2'd2) begin
          cfg_thr_low[8*g +: 8] <= low_written;
          cfg_thr_high[8*g +: 8] <= high_written;
        end
        cfg_half_wait[7*g +: 7] <= half_wait;
        if (loss_read && access_address[5:4] == 2'(g)) begin
          cnt_sel[4*g +: 4] <= access_address[3:0];
        end
        cnt_read[g] <= loss_read & (access_address[5:4] == 2'(g));
        loss_value[16*g +: 16] <= cnt_value[16*g +: 16];
      end
    end
  end

  // Read the registers of the top in two stages: each group's registers are selected beside them, and the
  // global registers beside the register port, so that no read path crosses the band twice in one cycle
  always_comb begin
    local_data = '0;
    case (access_address)
      8'h00: local_data = {ULF_ID_BASE, revision};
      8'h01: local_data = {9'd0, half_wait};
      8'h02: local_data = {8'd0, trigger_window};
      8'h03: local_data = {14'd0, mbist_fail, mbist_done};
      8'h04: local_data = {5'd0, mbist_fail_map};
      default: local_data = '0;
    endcase
  end

  for (genvar g = 0; g < 4; g++) begin : g_read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_held[16*g +: 16] <= '0;
      end else if (access) begin
        case (access_address[1:0])
          2'd0: group_held[16*g +: 16] <= cfg_enable[16*g +: 16];
          2'd1: group_held[16*g +: 16] <= cfg_low_priority[16*g +: 16];
          2'd2: group_held[16*g +: 16] <= {cfg_thr_high[8*g +: 8], cfg_thr_low[8*g +: 8]};
          default: group_held[16*g +: 16] <= '0;
        endcase
      end
    end
  end

  // Select a group's register or a global one in the cycle after the access
  always_comb begin
    local_held = global_held;
    for (int g = 0; g < 4; g++) begin
      if (held_select[g]) begin
        local_held = group_held[16*g +: 16];
      end
    end
  end

  // Wait five cycles: a loss count returns two cycles after its request leaves here, and the read data is held
  // for one cycle before the register port takes it, since the loss counts and group registers lie across the band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      loss_pending <= 1'b0;
      loss_group <= '0;
      global_held <= '0;
      held_select <= '0;
      read_held <= '0;
    end else begin
      pending <= {pending[3:0], access};
      if (access) begin
        loss_pending <= loss_read;
        loss_group <= access_address[5:4];
        global_held <= local_data;
        for (int g = 0; g < 4; g++) begin
          held_select[g] <= (access_address[7:4] == 4'h1) & (access_address[3:2] == 2'(g)) & (access_address[1:0] != 2'd3);
        end
      end
      if (pending[3]) begin
        read_held <= loss_pending ? loss_value[16*loss_group +: 16] : local_held;
      end
    end
  end

  assign done = pending[4];
  assign read_data = read_held;

endmodule
