// ============================================================================
// sbl.sv : source-binding lookup engine, top level
// ============================================================================
module sbl
  import sbl_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,

  // descriptor in
  input  logic                       desc_valid,
  input  logic [DESC_BITS-1:0]       desc_data,

  // verdict out
  output logic                       vrd_valid,
  output logic [VERDICT_BITS-1:0]    vrd_data,

  // learn command
  input  logic                       lrn_valid,
  input  logic [127:0]               lrn_data,
  output logic                       lrn_ready,

  // learn status
  output logic                       lst_valid,
  output logic [31:0]                lst_data,

  // APB
  input  logic [11:0]                apb_addr,
  input  logic                       apb_sel,
  input  logic                       apb_enable,
  input  logic                       apb_write,
  input  logic [31:0]                apb_wdata,
  output logic [31:0]                apb_rdata,
  output logic                       apb_ready,
  output logic                       apb_slverr,

  // scan
  input  logic                       scan_en,
  input  logic [SCAN_CHAINS_TOP-1:0] scan_in,
  output logic [SCAN_CHAINS_TOP-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic            rst_core_n;
  logic [WAYS-1:0] rst_way_n;
  logic            core_up_pclk;

  sbl_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .rst_core_n   (rst_core_n),
    .rst_way_n    (rst_way_n),
    .core_up_pclk (core_up_pclk)
  );

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------
  // key builder
  logic                            vlan_read;
  logic [11:0]                     vlan_id;
  logic [2:0]                      vlan_enables;
  logic                            prb_req;
  logic [KEY_BITS-1:0]             prb_key;
  logic                            prb_grant;
  logic                            lk_valid;
  logic [KEY_BITS-1:0]             lk_key;
  logic                            lk_hit;
  logic                            lk_expired;
  logic                            lk_static;
  logic [2:0]                      lk_index;
  logic                            m_valid;
  logic [15:0]                     m_tag;
  logic                            m_guard;
  logic                            m_dhcp;
  logic                            m_stash_live;
  logic                            m_stash_old;
  logic [2:0]                      m_stash_index;

  // partition pins
  logic [WAYS-1:0]                 srch_valid;
  logic [WAYS-1:0]                 srch_probe;
  logic [WAYS-1:0][KEY_BITS-1:0]   srch_key;
  logic [WAYS-1:0]                 acc_valid;
  logic [WAYS-1:0]                 acc_write;
  logic [WAYS-1:0][2:0]            acc_bank;
  logic [WAYS-1:0][7:0]            acc_row;
  logic [WAYS-1:0][ENTRY_BITS-1:0] acc_wdata;
  logic [WAYS-1:0]                 acc_done;
  logic [WAYS-1:0][7:0]            cfg_epoch;
  logic [WAYS-1:0][7:0]            cfg_lease_limit;
  logic [WAYS-1:0]                 res_valid;
  logic [WAYS-1:0]                 res_probe;
  logic [WAYS-1:0]                 res_match;
  logic [WAYS-1:0]                 res_expired;
  logic [WAYS-1:0]                 res_static;
  logic [WAYS-1:0]                 res_free;
  logic [WAYS-1:0][2:0]            res_bank;
  logic [WAYS-1:0][7:0]            res_row;
  logic [WAYS-1:0]                 res_ecc_corr;
  logic [WAYS-1:0]                 res_ecc_fail;
  logic [WAYS-1:0]                 rd_valid;
  logic [WAYS-1:0][ENTRY_BITS-1:0] rd_data;
  logic [WAYS-1:0]                 way_init_done;

  // c8 result registers
  logic [WAYS-1:0]                 w_res_valid;
  logic [WAYS-1:0]                 w_res_probe;
  logic [WAYS-1:0]                 w_res_match;
  logic [WAYS-1:0]                 w_res_expired;
  logic [WAYS-1:0]                 w_res_static;
  logic [WAYS-1:0]                 w_res_free;
  logic [WAYS-1:0][2:0]            w_res_bank;
  logic [WAYS-1:0][7:0]            w_res_row;
  logic [WAYS-1:0]                 w_res_ecc_corr;
  logic [WAYS-1:0]                 w_res_ecc_fail;
  logic [WAYS-1:0]                 w_rd_valid;
  logic [WAYS-1:0][ENTRY_BITS-1:0] w_rd_data;
  logic [WAYS-1:0]                 w_acc_done;

  // learning engine
  logic                            init_done;
  logic                            aging_en;
  logic [7:0]                      epoch;
  logic [7:0]                      lease_limit;
  logic                            q_valid;
  logic [127:0]                    q_data;
  logic                            q_pop;
  logic [7:0]                      queue_level;
  logic                            queue_ready;
  logic [WAYS-1:0]                 eng_acc_valid;
  logic                            eng_acc_write;
  logic [2:0]                      eng_acc_bank;
  logic [7:0]                      eng_acc_row;
  logic [ENTRY_BITS-1:0]           eng_acc_wdata;
  logic                            ent_req;
  logic [1:0]                      ent_op;
  logic                            ent_stash;
  logic [1:0]                      ent_way;
  logic [2:0]                      ent_bank;
  logic [7:0]                      ent_row;
  logic [ENTRY_BITS-1:0]           ent_wdata;
  logic                            ent_ack;
  logic [ENTRY_BITS-1:0]           ent_rdata;
  logic                            ent_ecc_corr;
  logic                            ent_ecc_fail;
  logic                            lst_valid_q;
  logic                            cnt_add;
  logic                            cnt_delete;
  logic                            cnt_reject;
  logic                            cnt_aged;
  logic                            engine_busy;
  logic [3:0]                      stash_count;

  // verdict and registers
  logic                            vrd_valid_q;
  logic                            ecc_corr_event;
  logic                            ecc_fail_event;
  logic                            vlan_clear_done;
  logic                            vln_req;
  logic                            vln_write;
  logic [7:0]                      vln_word;
  logic [63:0]                     vln_wdata;
  logic                            vln_ack;
  logic [63:0]                     vln_rdata;

  // APB crossing
  logic                            apb_req;
  logic [9:0]                      apb_req_word;
  logic                            apb_req_write;
  logic [31:0]                     apb_req_wdata;
  logic                            apb_ack;
  logic                            core_free;
  logic [31:0]                     ack_rdata;

  // --------------------------------------------------------------------------
  // Key builder
  // --------------------------------------------------------------------------
  sbl_keybuild u_keybuild (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .vlan_read       (vlan_read),
    .vlan_id         (vlan_id),
    .vlan_enables    (vlan_enables),
    .prb_req         (prb_req),
    .prb_key         (prb_key),
    .prb_grant       (prb_grant),
    .srch_valid      (srch_valid),
    .srch_probe      (srch_probe),
    .srch_key        (srch_key),
    .lk_valid        (lk_valid),
    .lk_key          (lk_key),
    .lk_hit          (lk_hit),
    .lk_expired      (lk_expired),
    .lk_static       (lk_static),
    .lk_index        (lk_index),
    .eng_acc_valid   (eng_acc_valid),
    .eng_acc_write   (eng_acc_write),
    .eng_acc_bank    (eng_acc_bank),
    .eng_acc_row     (eng_acc_row),
    .eng_acc_wdata   (eng_acc_wdata),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_bank        (acc_bank),
    .acc_row         (acc_row),
    .acc_wdata       (acc_wdata),
    .epoch           (epoch),
    .lease_limit     (lease_limit),
    .cfg_epoch       (cfg_epoch),
    .cfg_lease_limit (cfg_lease_limit),
    .m_valid         (m_valid),
    .m_tag           (m_tag),
    .m_guard         (m_guard),
    .m_dhcp          (m_dhcp),
    .m_stash_live    (m_stash_live),
    .m_stash_old     (m_stash_old),
    .m_stash_index   (m_stash_index)
  );

  // --------------------------------------------------------------------------
  // VLAN inspection table
  // --------------------------------------------------------------------------
  sbl_vlan u_vlan (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .lookup_read (vlan_read),
    .vlan_id     (vlan_id),
    .enables     (vlan_enables),
    .clear_done  (vlan_clear_done),
    .req         (vln_req),
    .write       (vln_write),
    .word        (vln_word),
    .wdata       (vln_wdata),
    .ack         (vln_ack),
    .rdata       (vln_rdata)
  );

  // --------------------------------------------------------------------------
  // Way partitions
  // --------------------------------------------------------------------------
  sbl_way u_way0 (
    .clk             (clk),
    .rst_n           (rst_way_n[0]),
    .srch_valid      (srch_valid[0]),
    .srch_probe      (srch_probe[0]),
    .srch_key        (srch_key[0]),
    .acc_valid       (acc_valid[0]),
    .acc_write       (acc_write[0]),
    .acc_bank        (acc_bank[0]),
    .acc_row         (acc_row[0]),
    .acc_wdata       (acc_wdata[0]),
    .acc_done        (acc_done[0]),
    .cfg_seed        (SBL_SEED[0]),
    .cfg_epoch       (cfg_epoch[0]),
    .cfg_lease_limit (cfg_lease_limit[0]),
    .res_valid       (res_valid[0]),
    .res_probe       (res_probe[0]),
    .res_match       (res_match[0]),
    .res_expired     (res_expired[0]),
    .res_static      (res_static[0]),
    .res_free        (res_free[0]),
    .res_bank        (res_bank[0]),
    .res_row         (res_row[0]),
    .res_ecc_corr    (res_ecc_corr[0]),
    .res_ecc_fail    (res_ecc_fail[0]),
    .rd_valid        (rd_valid[0]),
    .rd_data         (rd_data[0]),
    .init_done       (way_init_done[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0])
  );

  sbl_way u_way1 (
    .clk             (clk),
    .rst_n           (rst_way_n[1]),
    .srch_valid      (srch_valid[1]),
    .srch_probe      (srch_probe[1]),
    .srch_key        (srch_key[1]),
    .acc_valid       (acc_valid[1]),
    .acc_write       (acc_write[1]),
    .acc_bank        (acc_bank[1]),
    .acc_row         (acc_row[1]),
    .acc_wdata       (acc_wdata[1]),
    .acc_done        (acc_done[1]),
    .cfg_seed        (SBL_SEED[1]),
    .cfg_epoch       (cfg_epoch[1]),
    .cfg_lease_limit (cfg_lease_limit[1]),
    .res_valid       (res_valid[1]),
    .res_probe       (res_probe[1]),
    .res_match       (res_match[1]),
    .res_expired     (res_expired[1]),
    .res_static      (res_static[1]),
    .res_free        (res_free[1]),
    .res_bank        (res_bank[1]),
    .res_row         (res_row[1]),
    .res_ecc_corr    (res_ecc_corr[1]),
    .res_ecc_fail    (res_ecc_fail[1]),
    .rd_valid        (rd_valid[1]),
    .rd_data         (rd_data[1]),
    .init_done       (way_init_done[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8])
  );

  sbl_way u_way2 (
    .clk             (clk),
    .rst_n           (rst_way_n[2]),
    .srch_valid      (srch_valid[2]),
    .srch_probe      (srch_probe[2]),
    .srch_key        (srch_key[2]),
    .acc_valid       (acc_valid[2]),
    .acc_write       (acc_write[2]),
    .acc_bank        (acc_bank[2]),
    .acc_row         (acc_row[2]),
    .acc_wdata       (acc_wdata[2]),
    .acc_done        (acc_done[2]),
    .cfg_seed        (SBL_SEED[2]),
    .cfg_epoch       (cfg_epoch[2]),
    .cfg_lease_limit (cfg_lease_limit[2]),
    .res_valid       (res_valid[2]),
    .res_probe       (res_probe[2]),
    .res_match       (res_match[2]),
    .res_expired     (res_expired[2]),
    .res_static      (res_static[2]),
    .res_free        (res_free[2]),
    .res_bank        (res_bank[2]),
    .res_row         (res_row[2]),
    .res_ecc_corr    (res_ecc_corr[2]),
    .res_ecc_fail    (res_ecc_fail[2]),
    .rd_valid        (rd_valid[2]),
    .rd_data         (rd_data[2]),
    .init_done       (way_init_done[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16])
  );

  sbl_way u_way3 (
    .clk             (clk),
    .rst_n           (rst_way_n[3]),
    .srch_valid      (srch_valid[3]),
    .srch_probe      (srch_probe[3]),
    .srch_key        (srch_key[3]),
    .acc_valid       (acc_valid[3]),
    .acc_write       (acc_write[3]),
    .acc_bank        (acc_bank[3]),
    .acc_row         (acc_row[3]),
    .acc_wdata       (acc_wdata[3]),
    .acc_done        (acc_done[3]),
    .cfg_seed        (SBL_SEED[3]),
    .cfg_epoch       (cfg_epoch[3]),
    .cfg_lease_limit (cfg_lease_limit[3]),
    .res_valid       (res_valid[3]),
    .res_probe       (res_probe[3]),
    .res_match       (res_match[3]),
    .res_expired     (res_expired[3]),
    .res_static      (res_static[3]),
    .res_free        (res_free[3]),
    .res_bank        (res_bank[3]),
    .res_row         (res_row[3]),
    .res_ecc_corr    (res_ecc_corr[3]),
    .res_ecc_fail    (res_ecc_fail[3]),
    .rd_valid        (rd_valid[3]),
    .rd_data         (rd_data[3]),
    .init_done       (way_init_done[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24])
  );

  // --------------------------------------------------------------------------
  // Result registers and verdict merge
  // --------------------------------------------------------------------------
  sbl_merge u_merge (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .res_valid      (res_valid),
    .res_probe      (res_probe),
    .res_match      (res_match),
    .res_expired    (res_expired),
    .res_static     (res_static),
    .res_free       (res_free),
    .res_bank       (res_bank),
    .res_row        (res_row),
    .res_ecc_corr   (res_ecc_corr),
    .res_ecc_fail   (res_ecc_fail),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .acc_done       (acc_done),
    .w_res_valid    (w_res_valid),
    .w_res_probe    (w_res_probe),
    .w_res_match    (w_res_match),
    .w_res_expired  (w_res_expired),
    .w_res_static   (w_res_static),
    .w_res_free     (w_res_free),
    .w_res_bank     (w_res_bank),
    .w_res_row      (w_res_row),
    .w_res_ecc_corr (w_res_ecc_corr),
    .w_res_ecc_fail (w_res_ecc_fail),
    .w_rd_valid     (w_rd_valid),
    .w_rd_data      (w_rd_data),
    .w_acc_done     (w_acc_done),
    .m_valid        (m_valid),
    .m_tag          (m_tag),
    .m_guard        (m_guard),
    .m_dhcp         (m_dhcp),
    .m_stash_live   (m_stash_live),
    .m_stash_old    (m_stash_old),
    .m_stash_index  (m_stash_index),
    .vrd_valid_q    (vrd_valid_q),
    .vrd_data_q     (vrd_data),
    .ecc_corr_event (ecc_corr_event),
    .ecc_fail_event (ecc_fail_event)
  );

  assign vrd_valid = vrd_valid_q & rst_core_n;

  // Every lookup at c8 has a result from each partition in the same cycle.
  // The check waits for the port reset, so a random start state is not
  // taken as a fault.
  a_lookup_aligned : assert property (@(posedge clk) disable iff (!rst_n || !rst_core_n)
    m_valid |-> &(w_res_valid & ~w_res_probe));

  // --------------------------------------------------------------------------
  // Learn queue and learning engine
  // --------------------------------------------------------------------------
  sbl_lrn_queue u_lrn_queue (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .init_done (init_done),
    .lrn_valid (lrn_valid),
    .lrn_data  (lrn_data),
    .lrn_ready (queue_ready),
    .q_valid   (q_valid),
    .q_data    (q_data),
    .q_pop     (q_pop),
    .level     (queue_level)
  );

  // Low from the first cycle of a reset, so no command is taken and then lost
  // with the queue pointers.
  assign lrn_ready = queue_ready & rst_n & rst_core_n;

  sbl_learn u_learn (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .aging_en        (aging_en),
    .cfg_epoch       (epoch),
    .cfg_lease_limit (lease_limit),
    .q_valid         (q_valid),
    .q_data          (q_data),
    .q_pop           (q_pop),
    .prb_req         (prb_req),
    .prb_key         (prb_key),
    .prb_grant       (prb_grant),
    .lk_valid        (lk_valid),
    .lk_key          (lk_key),
    .lk_hit          (lk_hit),
    .lk_expired      (lk_expired),
    .lk_static       (lk_static),
    .lk_index        (lk_index),
    .w_res_valid     (w_res_valid),
    .w_res_probe     (w_res_probe),
    .w_res_match     (w_res_match),
    .w_res_expired   (w_res_expired),
    .w_res_static    (w_res_static),
    .w_res_free      (w_res_free),
    .w_res_bank      (w_res_bank),
    .w_res_row       (w_res_row),
    .w_res_ecc_corr  (w_res_ecc_corr),
    .w_res_ecc_fail  (w_res_ecc_fail),
    .w_rd_valid      (w_rd_valid),
    .w_rd_data       (w_rd_data),
    .w_acc_done      (w_acc_done),
    .acc_valid       (eng_acc_valid),
    .acc_write       (eng_acc_write),
    .acc_bank        (eng_acc_bank),
    .acc_row         (eng_acc_row),
    .acc_wdata       (eng_acc_wdata),
    .ent_req         (ent_req),
    .ent_op          (ent_op),
    .ent_stash       (ent_stash),
    .ent_way         (ent_way),
    .ent_bank        (ent_bank),
    .ent_row         (ent_row),
    .ent_wdata       (ent_wdata),
    .ent_ack         (ent_ack),
    .ent_rdata       (ent_rdata),
    .ent_ecc_corr    (ent_ecc_corr),
    .ent_ecc_fail    (ent_ecc_fail),
    .lst_valid       (lst_valid_q),
    .lst_data        (lst_data),
    .cnt_add         (cnt_add),
    .cnt_delete      (cnt_delete),
    .cnt_reject      (cnt_reject),
    .cnt_aged        (cnt_aged),
    .busy            (engine_busy),
    .stash_count     (stash_count)
  );

  assign lst_valid = lst_valid_q & rst_core_n;

  // --------------------------------------------------------------------------
  // Core registers
  // --------------------------------------------------------------------------
  sbl_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .req             (apb_req),
    .req_word        (apb_req_word),
    .req_write       (apb_req_write),
    .req_wdata       (apb_req_wdata),
    .ack             (apb_ack),
    .core_free       (core_free),
    .ack_rdata       (ack_rdata),
    .way_init_done   (way_init_done),
    .vlan_clear_done (vlan_clear_done),
    .init_done       (init_done),
    .busy            (engine_busy),
    .stash_count     (stash_count),
    .queue_level     (queue_level),
    .vrd_valid       (vrd_valid_q),
    .vrd_hit         (vrd_data[17]),
    .vrd_action      (vrd_data[19:18]),
    .ecc_corr_event  (ecc_corr_event),
    .ecc_fail_event  (ecc_fail_event),
    .cnt_add         (cnt_add),
    .cnt_delete      (cnt_delete),
    .cnt_reject      (cnt_reject),
    .cnt_aged        (cnt_aged),
    .aging_en        (aging_en),
    .epoch           (epoch),
    .lease_limit     (lease_limit),
    .ent_req         (ent_req),
    .ent_op          (ent_op),
    .ent_stash       (ent_stash),
    .ent_way         (ent_way),
    .ent_bank        (ent_bank),
    .ent_row         (ent_row),
    .ent_wdata       (ent_wdata),
    .ent_ack         (ent_ack),
    .ent_rdata       (ent_rdata),
    .ent_ecc_corr    (ent_ecc_corr),
    .ent_ecc_fail    (ent_ecc_fail),
    .vln_req         (vln_req),
    .vln_write       (vln_write),
    .vln_word        (vln_word),
    .vln_wdata       (vln_wdata),
    .vln_ack         (vln_ack),
    .vln_rdata       (vln_rdata)
  );

  // --------------------------------------------------------------------------
  // APB slave
  // --------------------------------------------------------------------------
  sbl_apb u_apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .scan_en    (scan_en),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .core_up    (core_up_pclk),
    .req        (apb_req),
    .req_word   (apb_req_word),
    .req_write  (apb_req_write),
    .req_wdata  (apb_req_wdata),
    .ack        (apb_ack),
    .core_free  (core_free),
    .ack_rdata  (ack_rdata)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // The top's own chains are stitched after placement, so their ports carry
  // no logic in RTL.
  logic [SCAN_CHAINS_TOP-1:WAYS*WAY_SCAN_CHAINS] unused_scan_in;

  assign unused_scan_in                                  = scan_in[SCAN_CHAINS_TOP-1:WAYS*WAY_SCAN_CHAINS];
  assign scan_out[SCAN_CHAINS_TOP-1:WAYS*WAY_SCAN_CHAINS] = '0;

endmodule
