VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adj_resolver ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 9 ;
- u_occ_core.u_out_mux.u_cell AO22x1_ASAP7_75t_R + PLACED ( 8000 1000 ) N ;
- u_occ_mem.u_out_mux.u_cell AO22x1_ASAP7_75t_R + PLACED ( 9000 1000 ) N ;
- u_seq.s1_index\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
- u_seq.s1_index\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 3000 ) N ;
- u_pmt.busy\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 3000 ) N ;
- u_axi.ar_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9000 2000 ) N ;
- u_req_fifo.u_sync_wptr.stage\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9500 2000 ) N ;
- scan_en_leaf_buffer_0 BUFx4_ASAP7_75t_R + PLACED ( 6000 1000 ) N ;
- scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 9000 500 ) N ;
END COMPONENTS
PINS 8 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
- mem_clk + NET mem_clk + DIRECTION INPUT + USE SIGNAL ;
- scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 12 ;
- core_clk ( PIN core_clk ) ( u_occ_core.u_out_mux.u_cell A1 ) ;
- mem_clk ( PIN mem_clk ) ( u_occ_mem.u_out_mux.u_cell A1 ) ;
- core_root ( u_occ_core.u_out_mux.u_cell Y ) ( u_seq.s1_index\[0\]$_DFF_P_ CLK ) ( u_seq.s1_index\[1\]$_DFF_P_ CLK ) ( u_pmt.busy\[0\]$_DFF_P_ CLK ) ;
- mem_root ( u_occ_mem.u_out_mux.u_cell Y ) ( u_axi.ar_valid$_DFF_P_ CLK ) ( u_req_fifo.u_sync_wptr.stage\[0\]$_DFF_P_ CLK ) ;
- scan_en ( PIN scan_en ) ( scan_en_leaf_buffer_0 A ) ;
- scan_en_leaf_0 ( scan_en_leaf_buffer_0 Y ) ( u_seq.s1_index\[0\]$_DFF_P_ SE ) ( u_axi.ar_valid$_DFF_P_ SE ) ( u_req_fifo.u_sync_wptr.stage\[0\]$_DFF_P_ SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_seq.s1_index\[0\]$_DFF_P_ SI ) ;
- _0001_ ( u_seq.s1_index\[0\]$_DFF_P_ QN ) ( u_axi.ar_valid$_DFF_P_ SI ) ;
- _0002_ ( u_axi.ar_valid$_DFF_P_ QN ) ( scan_out_buffer_0 A ) ;
- scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_req_fifo.u_sync_wptr.stage\[0\]$_DFF_P_ SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( u_req_fifo.u_sync_wptr.stage\[0\]$_DFF_P_ QN ) ;
END NETS
END DESIGN
