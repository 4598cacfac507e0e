// Frame sequencer

module ulf_frame_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_active,

  output logic       halt,
  output logic       lead_write,
  output logic       lead_header,

  output logic       write_enable,
  output logic       write_header,
  output logic [7:0] write_address,
  output logic       read_enable,
  output logic [7:0] read_address,

  output logic       block_valid,
  output logic       block_control,
  output logic       block_marker,
  output logic       block_idle,
  output logic [6:0] block_position
);

  logic       halted;
  logic [9:0] lead_count;
  logic       lead_marker;
  logic [6:0] lead_position;
  logic [6:0] lead_row;
  logic       lead_block;
  logic       lead_started;
  logic       step_marker;
  logic       step_header;
  logic [6:0] step_position;
  logic [6:0] step_row;
  logic       step_block;
  logic       step_started;
  logic       step_idle;
  logic       step_control;
  logic [2:0] kind_valid;
  logic [2:0] kind_control;
  logic [2:0] kind_marker;
  logic [2:0] kind_idle;
  logic [2:0][6:0] kind_position;

  // Hold the datapath from the memory test until the next reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halted <= 1'b0;
    end else begin
      halted <= halted | mbist_active;
    end
  end

  assign halt = halted | mbist_active;

  // Run the leading step, which the merge arbiter serves one cycle before the SRAM command
  // Reset leaves the leading step at 1 and the SRAM command stage at step 0, the first marker.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_count <= 10'd1;
      lead_marker <= 1'b0;
      lead_header <= 1'b0;
      lead_position <= '0;
      lead_row <= '0;
      lead_block <= 1'b0;
      lead_started <= 1'b0;
    end else begin
      lead_count <= lead_count + 10'd1;
      lead_marker <= &lead_count;
      if (!lead_marker) begin
        lead_position <= lead_position + 7'd1;
        lead_header <= lead_position == 7'd126;
        lead_row <= lead_row + 7'd29;
        if (&lead_position) begin
          lead_block <= ~lead_block;
          lead_started <= 1'b1;
        end
      end
    end
  end

  assign lead_write = ~lead_marker;

  // Follow the leading step by one cycle at the SRAM command stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_marker <= 1'b1;
      step_header <= 1'b0;
      step_position <= '0;
      step_row <= '0;
      step_block <= 1'b0;
      step_started <= 1'b0;
    end else begin
      step_marker <= lead_marker;
      step_header <= lead_header;
      step_position <= lead_position;
      step_row <= lead_row;
      step_block <= lead_block;
      step_started <= lead_started;
    end
  end

  // Write row j+1 at position j, so the header row 0 closes the frame at position 127
  assign write_enable = ~step_marker & ~halt;
  assign write_header = step_header;
  assign write_address = {step_block, step_position + 7'd1};

  // Read the other block in permuted order once the first frame is complete
  assign read_enable = ~step_marker & step_started & ~halt;
  assign read_address = {~step_block, step_row};

  // Name the block that each lane sends for this step
  assign step_idle = ~step_marker & (~step_started | halt);
  assign step_control = step_marker | step_idle | (step_position == 7'd0);

  // Delay the block kind to meet the row read from the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_valid <= '0;
      kind_control <= '0;
      kind_marker <= '0;
      kind_idle <= '0;
      kind_position <= '0;
    end else begin
      kind_valid <= {kind_valid[1:0], 1'b1};
      kind_control <= {kind_control[1:0], step_control};
      kind_marker <= {kind_marker[1:0], step_marker};
      kind_idle <= {kind_idle[1:0], step_idle};
      kind_position <= {kind_position[1:0], step_position};
    end
  end

  assign block_valid = kind_valid[2];
  assign block_control = kind_control[2];
  assign block_marker = kind_marker[2];
  assign block_idle = kind_idle[2];
  assign block_position = kind_position[2];

endmodule
