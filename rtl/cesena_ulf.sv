// Cesena-ULF top level

module cesena_ulf (
  input  logic          clk_word,
  input  logic          rst_word_n,
  input  logic [1535:0] ch_data,
  input  logic [63:0]   ch_valid,
  output logic [263:0]  lane_data,
  input  logic          trg_accept,
  input  logic          trg_bunch_reset,
  input  logic          clk_sc,
  input  logic          rst_sc_n,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [7:0]    reg_addr,
  input  logic [15:0]   reg_wdata,
  output logic          reg_ack,
  output logic [15:0]   reg_rdata,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out,
  input  logic          mbist_en,
  output logic          mbist_done,
  output logic          mbist_fail
);

  logic         rst_n;
  logic         clk_sc_tree;
  logic         rst_sc_tree_n;

  logic [223:0] rd_data;
  logic [31:0]  rd_tag;
  logic [3:0]   rd_valid;
  logic [3:0]   rd_credit;
  logic [31:0]  trig_prim;
  logic [3:0]   loss_flag;
  logic [31:0]  bunch_count;
  logic [3:0]   thr_select;
  logic [63:0]  cfg_enable;
  logic [63:0]  cfg_low_priority;
  logic [31:0]  cfg_thr_low;
  logic [31:0]  cfg_thr_high;
  logic [27:0]  cfg_half_wait;
  logic [15:0]  cnt_sel;
  logic [3:0]   cnt_read;
  logic [63:0]  cnt_value;
  logic [3:0]   mbist_sram_en;
  logic [3:0]   mbist_port_b;
  logic [3:0]   mbist_write;
  logic [3:0]   mbist_read;
  logic [31:0]  mbist_addr;
  logic [3:0]   mbist_data;
  logic [3:0]   mbist_clear;
  logic [3:0]   group_fail;

  logic [7:0]   bunch_next;
  logic [7:0]   trigger_window;
  logic [31:0]  trigger;

  logic         halt;
  logic         lead_write;
  logic         lead_header;
  logic         write_enable;
  logic         write_header;
  logic [7:0]   write_address;
  logic         read_enable;
  logic [7:0]   read_address;
  logic         block_valid;
  logic         block_control;
  logic         block_marker;
  logic         block_idle;
  logic [6:0]   block_position;

  logic [3:0]   pop;
  logic [3:0]   not_empty;
  logic [255:0] head;
  logic [223:0] row;
  logic [223:0] row_filled;
  logic [223:0] read_row;
  logic [223:0] port_a_data;

  logic         mbist_active;
  logic [10:0]  fail_map;
  logic         bist_sram_enable;
  logic         bist_port_b;
  logic         bist_write;
  logic         bist_read;
  logic [7:0]   bist_address;
  logic         bist_data;
  logic         bist_clear;
  logic [6:0]   top_fail;
  logic [6:0]   sram_bist_enable;
  logic [6:0]   sram_bist_a_men;
  logic [6:0]   sram_bist_a_wen;
  logic [6:0]   sram_bist_a_ren;
  logic [6:0]   sram_bist_b_men;
  logic [6:0]   sram_bist_b_wen;
  logic [6:0]   sram_bist_b_ren;
  logic [55:0]  sram_bist_address;
  logic [6:0]   sram_bist_data;

  logic         request;
  logic         request_write;
  logic [7:0]   request_address;
  logic [15:0]  request_data;
  logic         acknowledge;
  logic [15:0]  acknowledge_data;
  logic         access;
  logic         access_write;
  logic [7:0]   access_address;
  logic [15:0]  access_data;
  logic         access_done;
  logic [15:0]  access_read_data;

  // Release the resets, and run the slow-control side on the word clock in test mode
  ulf_reset_sync u_word_reset_sync (
    .clk       (clk_word),
    .rst_in_n  (rst_word_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  ulf_clock_mux u_sc_clock_mux (
    .clk_func  (clk_sc),
    .clk_test  (clk_word),
    .test_mode (test_mode),
    .clk_out   (clk_sc_tree)
  );

  ulf_reset_sync u_sc_reset_sync (
    .clk       (clk_sc_tree),
    .rst_in_n  (rst_sc_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sc_tree_n)
  );

  // Tie the top's own chains low until the flow stitches them
  assign scan_out[3:0] = 4'd0;

  // Partitions
  ulf_group u_group0 (
    .clk_word         (clk_word),
    .rst_word_n       (rst_word_n),
    .ch_data          (ch_data[383:0]),
    .ch_valid         (ch_valid[15:0]),
    .rd_data          (rd_data[55:0]),
    .rd_tag           (rd_tag[7:0]),
    .rd_valid         (rd_valid[0]),
    .rd_credit        (rd_credit[0]),
    .trig_prim        (trig_prim[7:0]),
    .loss_flag        (loss_flag[0]),
    .bunch_count      (bunch_count[7:0]),
    .thr_select       (thr_select[0]),
    .cfg_enable       (cfg_enable[15:0]),
    .cfg_low_priority (cfg_low_priority[15:0]),
    .cfg_thr_low      (cfg_thr_low[7:0]),
    .cfg_thr_high     (cfg_thr_high[7:0]),
    .cfg_half_wait    (cfg_half_wait[6:0]),
    .cnt_sel          (cnt_sel[3:0]),
    .cnt_read         (cnt_read[0]),
    .cnt_value        (cnt_value[15:0]),
    .mbist_sram_en    (mbist_sram_en[0]),
    .mbist_port_b     (mbist_port_b[0]),
    .mbist_write      (mbist_write[0]),
    .mbist_read       (mbist_read[0]),
    .mbist_addr       (mbist_addr[7:0]),
    .mbist_data       (mbist_data[0]),
    .mbist_clear      (mbist_clear[0]),
    .mbist_fail       (group_fail[0]),
    .mbist_en         (mbist_en),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  ulf_group u_group1 (
    .clk_word         (clk_word),
    .rst_word_n       (rst_word_n),
    .ch_data          (ch_data[767:384]),
    .ch_valid         (ch_valid[31:16]),
    .rd_data          (rd_data[111:56]),
    .rd_tag           (rd_tag[15:8]),
    .rd_valid         (rd_valid[1]),
    .rd_credit        (rd_credit[1]),
    .trig_prim        (trig_prim[15:8]),
    .loss_flag        (loss_flag[1]),
    .bunch_count      (bunch_count[15:8]),
    .thr_select       (thr_select[1]),
    .cfg_enable       (cfg_enable[31:16]),
    .cfg_low_priority (cfg_low_priority[31:16]),
    .cfg_thr_low      (cfg_thr_low[15:8]),
    .cfg_thr_high     (cfg_thr_high[15:8]),
    .cfg_half_wait    (cfg_half_wait[13:7]),
    .cnt_sel          (cnt_sel[7:4]),
    .cnt_read         (cnt_read[1]),
    .cnt_value        (cnt_value[31:16]),
    .mbist_sram_en    (mbist_sram_en[1]),
    .mbist_port_b     (mbist_port_b[1]),
    .mbist_write      (mbist_write[1]),
    .mbist_read       (mbist_read[1]),
    .mbist_addr       (mbist_addr[15:8]),
    .mbist_data       (mbist_data[1]),
    .mbist_clear      (mbist_clear[1]),
    .mbist_fail       (group_fail[1]),
    .mbist_en         (mbist_en),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  ulf_group u_group2 (
    .clk_word         (clk_word),
    .rst_word_n       (rst_word_n),
    .ch_data          (ch_data[1151:768]),
    .ch_valid         (ch_valid[47:32]),
    .rd_data          (rd_data[167:112]),
    .rd_tag           (rd_tag[23:16]),
    .rd_valid         (rd_valid[2]),
    .rd_credit        (rd_credit[2]),
    .trig_prim        (trig_prim[23:16]),
    .loss_flag        (loss_flag[2]),
    .bunch_count      (bunch_count[23:16]),
    .thr_select       (thr_select[2]),
    .cfg_enable       (cfg_enable[47:32]),
    .cfg_low_priority (cfg_low_priority[47:32]),
    .cfg_thr_low      (cfg_thr_low[23:16]),
    .cfg_thr_high     (cfg_thr_high[23:16]),
    .cfg_half_wait    (cfg_half_wait[20:14]),
    .cnt_sel          (cnt_sel[11:8]),
    .cnt_read         (cnt_read[2]),
    .cnt_value        (cnt_value[47:32]),
    .mbist_sram_en    (mbist_sram_en[2]),
    .mbist_port_b     (mbist_port_b[2]),
    .mbist_write      (mbist_write[2]),
    .mbist_read       (mbist_read[2]),
    .mbist_addr       (mbist_addr[23:16]),
    .mbist_data       (mbist_data[2]),
    .mbist_clear      (mbist_clear[2]),
    .mbist_fail       (group_fail[2]),
    .mbist_en         (mbist_en),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  ulf_group u_group3 (
    .clk_word         (clk_word),
    .rst_word_n       (rst_word_n),
    .ch_data          (ch_data[1535:1152]),
    .ch_valid         (ch_valid[63:48]),
    .rd_data          (rd_data[223:168]),
    .rd_tag           (rd_tag[31:24]),
    .rd_valid         (rd_valid[3]),
    .rd_credit        (rd_credit[3]),
    .trig_prim        (trig_prim[31:24]),
    .loss_flag        (loss_flag[3]),
    .bunch_count      (bunch_count[31:24]),
    .thr_select       (thr_select[3]),
    .cfg_enable       (cfg_enable[63:48]),
    .cfg_low_priority (cfg_low_priority[63:48]),
    .cfg_thr_low      (cfg_thr_low[31:24]),
    .cfg_thr_high     (cfg_thr_high[31:24]),
    .cfg_half_wait    (cfg_half_wait[27:21]),
    .cnt_sel          (cnt_sel[15:12]),
    .cnt_read         (cnt_read[3]),
    .cnt_value        (cnt_value[63:48]),
    .mbist_sram_en    (mbist_sram_en[3]),
    .mbist_port_b     (mbist_port_b[3]),
    .mbist_write      (mbist_write[3]),
    .mbist_read       (mbist_read[3]),
    .mbist_addr       (mbist_addr[31:24]),
    .mbist_data       (mbist_data[3]),
    .mbist_clear      (mbist_clear[3]),
    .mbist_fail       (group_fail[3]),
    .mbist_en         (mbist_en),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16])
  );

  // Bunch counter and trigger window
  ulf_bunch_trigger u_bunch_trigger (
    .clk             (clk_word),
    .rst_n           (rst_n),
    .trg_accept      (trg_accept),
    .trg_bunch_reset (trg_bunch_reset),
    .trigger_window  (trigger_window),
    .bunch_next      (bunch_next),
    .bunch_count     (bunch_count),
    .thr_select      (thr_select)
  );

  // Receive FIFOs
  for (genvar g = 0; g < 4; g++) begin : g_receive
    ulf_receive_fifo u_fifo (
      .clk       (clk_word),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .halt      (halt),
      .rd_data   (rd_data[56*g +: 56]),
      .rd_tag    (rd_tag[8*g +: 8]),
      .rd_valid  (rd_valid[g]),
      .rd_credit (rd_credit[g]),
      .pop       (pop[g]),
      .not_empty (not_empty[g]),
      .head      (head[64*g +: 64])
    );
  end

  // Frame sequencer
  ulf_frame_sequencer u_sequencer (
    .clk            (clk_word),
    .rst_n          (rst_n),
    .mbist_active   (mbist_active),
    .halt           (halt),
    .lead_write     (lead_write),
    .lead_header    (lead_header),
    .write_enable   (write_enable),
    .write_header   (write_header),
    .write_address  (write_address),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .block_valid    (block_valid),
    .block_control  (block_control),
    .block_marker   (block_marker),
    .block_idle     (block_idle),
    .block_position (block_position)
  );

  // Merge arbiter
  ulf_merge_arbiter u_merge (
    .clk         (clk_word),
    .rst_n       (rst_n),
    .lead_write  (lead_write),
    .lead_header (lead_header),
    .halt        (halt),
    .head        (head),
    .not_empty   (not_empty),
    .loss_flag   (loss_flag),
    .pop         (pop),
    .row         (row)
  );

  // Frame builder
  ulf_frame_builder u_frame_builder (
    .clk          (clk_word),
    .rst_n        (rst_n),
    .write_enable (write_enable),
    .write_header (write_header),
    .bunch_next   (bunch_next),
    .row          (row),
    .row_filled   (row_filled)
  );

  // Interleaver
  ulf_interleaver u_interleaver (
    .clk           (clk_word),
    .rst_n         (rst_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_row     (row_filled),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_row      (read_row),
    .port_a_data   (port_a_data),
    .bist_enable   (sram_bist_enable),
    .bist_a_men    (sram_bist_a_men),
    .bist_a_wen    (sram_bist_a_wen),
    .bist_a_ren    (sram_bist_a_ren),
    .bist_b_men    (sram_bist_b_men),
    .bist_b_wen    (sram_bist_b_wen),
    .bist_b_ren    (sram_bist_b_ren),
    .bist_address  (sram_bist_address),
    .bist_data     (sram_bist_data)
  );

  // Trigger field stage 5
  ulf_trigger_stage u_trigger_stage (
    .clk       (clk_word),
    .rst_n     (rst_n),
    .trig_prim (trig_prim),
    .trigger   (trigger)
  );

  // Lane transmitters
  for (genvar l = 0; l < 4; l++) begin : g_lane
    ulf_lane_tx #(
      .LANE (2'(l))
    ) u_lane (
      .clk            (clk_word),
      .rst_n          (rst_n),
      .block_valid    (block_valid),
      .block_control  (block_control),
      .block_marker   (block_marker),
      .block_idle     (block_idle),
      .block_position (block_position),
      .slot           (read_row[56*l +: 56]),
      .trigger        (trigger[8*l +: 8]),
      .lane           (lane_data[66*l +: 66])
    );
  end

  // Register port
  ulf_reg_port_sc u_reg_port_sc (
    .clk              (clk_sc_tree),
    .rst_n            (rst_sc_tree_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data)
  );

  ulf_reg_port_word u_reg_port_word (
    .clk              (clk_word),
    .rst_n            (rst_n),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .done             (access_done),
    .read_data        (access_read_data)
  );

  // Register file
  ulf_register_file u_register_file (
    .clk              (clk_word),
    .rst_n            (rst_n),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .done             (access_done),
    .read_data        (access_read_data),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_fail_map   (fail_map),
    .trigger_window   (trigger_window),
    .cfg_enable       (cfg_enable),
    .cfg_low_priority (cfg_low_priority),
    .cfg_thr_low      (cfg_thr_low),
    .cfg_thr_high     (cfg_thr_high),
    .cfg_half_wait    (cfg_half_wait),
    .cnt_sel          (cnt_sel),
    .cnt_read         (cnt_read),
    .cnt_value        (cnt_value)
  );

  // Memory test
  ulf_mbist_controller u_mbist (
    .clk           (clk_word),
    .rst_n         (rst_n),
    .mbist_en      (mbist_en),
    .mbist_active  (mbist_active),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .fail_map      (fail_map),
    .sram_enable   (bist_sram_enable),
    .port_b        (bist_port_b),
    .write         (bist_write),
    .read          (bist_read),
    .address       (bist_address),
    .data          (bist_data),
    .clear         (bist_clear),
    .top_fail      (top_fail),
    .mbist_sram_en (mbist_sram_en),
    .mbist_port_b  (mbist_port_b),
    .mbist_write   (mbist_write),
    .mbist_read    (mbist_read),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_clear   (mbist_clear),
    .group_fail    (group_fail)
  );

  ulf_top_bist_collar u_bist_collar (
    .clk          (clk_word),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sram_enable  (bist_sram_enable),
    .port_b       (bist_port_b),
    .write        (bist_write),
    .read         (bist_read),
    .address      (bist_address),
    .data         (bist_data),
    .clear        (bist_clear),
    .port_a_data  (port_a_data),
    .read_row     (read_row),
    .bist_enable  (sram_bist_enable),
    .bist_a_men   (sram_bist_a_men),
    .bist_a_wen   (sram_bist_a_wen),
    .bist_a_ren   (sram_bist_a_ren),
    .bist_b_men   (sram_bist_b_men),
    .bist_b_wen   (sram_bist_b_wen),
    .bist_b_ren   (sram_bist_b_ren),
    .bist_address (sram_bist_address),
    .bist_data    (sram_bist_data),
    .fail         (top_fail)
  );

endmodule
