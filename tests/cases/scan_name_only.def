VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adj_resolver ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 10 ;
- u_occ_core.u_out_mux.u_cell AO22x1_ASAP7_75t_R + PLACED ( 8000 1000 ) N ;
- u_seq.s1_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
- u_rsync_x.far_held_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 2000 ) N ;
- u_rsync_x.count_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 2000 ) N ;
- u_rsync_x.view_q$_DFF_PN1_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 5000 2000 ) N ;
- u_rsync_x.u_sync_far.stage1_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 2000 ) N ;
- u_rsync_x.u_sync_far.stage2_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 7000 2000 ) N ;
- scan_en_leaf_buffer_0 BUFx4_ASAP7_75t_R + PLACED ( 6000 1000 ) N ;
- scan_out_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 9000 500 ) N ;
- u_rsync_x.settled_and AND2x2_ASAP7_75t_R + PLACED ( 4500 3000 ) N ;
END COMPONENTS
PINS 8 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
- scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL ;
- core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- mem_view + NET mem_view + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 15 ;
- core_clk ( PIN core_clk ) ( u_occ_core.u_out_mux.u_cell B1 ) ;
- scan_clk ( PIN scan_clk ) ( u_occ_core.u_out_mux.u_cell A1 ) ;
- test_mode ( PIN test_mode ) ( u_occ_core.u_out_mux.u_cell A2 ) ( scan_out_gate_0 B ) ;
- core_root ( u_occ_core.u_out_mux.u_cell Y ) ( u_seq.s1_valid$_DFF_P_ CLK ) ( u_rsync_x.far_held_q$_DFF_P_ CLK ) ( u_rsync_x.count_q$_DFF_P_ CLK ) ( u_rsync_x.view_q$_DFF_PN1_ CLK ) ( u_rsync_x.u_sync_far.stage1_q$_DFF_P_ CLK ) ( u_rsync_x.u_sync_far.stage2_q$_DFF_P_ CLK ) ;
- core_rst_n ( PIN core_rst_n ) ( u_rsync_x.view_q$_DFF_PN1_ SETN ) ( u_rsync_x.settled_and A ) ;
- mem_view ( PIN mem_view ) ( u_rsync_x.u_sync_far.stage1_q$_DFF_P_ D ) ;
- u_rsync_x.far_seen_n ( u_rsync_x.u_sync_far.stage1_q$_DFF_P_ QN ) ( u_rsync_x.u_sync_far.stage2_q$_DFF_P_ D ) ;
- u_rsync_x.far_seen ( u_rsync_x.u_sync_far.stage2_q$_DFF_P_ QN ) ( u_rsync_x.far_held_q$_DFF_P_ D ) ;
- u_rsync_x.count ( u_rsync_x.count_q$_DFF_P_ QN ) ( u_rsync_x.settled_and B ) ( u_rsync_x.view_q$_DFF_PN1_ D ) ;
- scan_en ( PIN scan_en ) ( scan_en_leaf_buffer_0 A ) ;
- scan_en_leaf_0 ( scan_en_leaf_buffer_0 Y ) ( u_seq.s1_valid$_DFF_P_ SE ) ( u_rsync_x.far_held_q$_DFF_P_ SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_seq.s1_valid$_DFF_P_ SI ) ;
- _0001_ ( u_seq.s1_valid$_DFF_P_ QN ) ( u_rsync_x.far_held_q$_DFF_P_ SI ) ;
- _0002_ ( u_rsync_x.far_held_q$_DFF_P_ QN ) ( scan_out_gate_0 A ) ;
- scan_out[0] ( PIN scan_out[0] ) ( scan_out_gate_0 Y ) ;
END NETS
END DESIGN
