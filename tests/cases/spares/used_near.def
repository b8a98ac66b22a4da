# As good.def, with the group's NAND2x2 in the register's logic and the only free NAND2x2 65 um away
VERSION 5.8 ;
DESIGN gbx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 219402 127980 ) ;
COMPONENTS 19 ;
- spare0_tie TIELOx1_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
- spare0_invx2 INVx2_ASAP7_75t_R + PLACED ( 50500 50000 ) N ;
- spare0_nand2x2 NAND2x2_ASAP7_75t_R + PLACED ( 51000 50000 ) N ;
- spare0_nor2x1 NOR2x1_ASAP7_75t_R + PLACED ( 51700 50000 ) N ;
- spare0_ao22x1 AO22x1_ASAP7_75t_R + PLACED ( 50000 50270 ) FS ;
- spare0_oa22x2 OA22x2_ASAP7_75t_R + PLACED ( 50800 50270 ) FS ;
- spare0_bufx2 BUFx2_ASAP7_75t_R + PLACED ( 52000 50270 ) FS ;
- spare0_flop SDFHx1_ASAP7_75t_R + PLACED ( 50000 50540 ) N ;
- spare1_tie TIELOx1_ASAP7_75t_R + PLACED ( 110000 100000 ) N ;
- spare1_invx2 INVx2_ASAP7_75t_R + PLACED ( 110500 100000 ) N ;
- spare1_nand2x2 NAND2x2_ASAP7_75t_R + PLACED ( 111000 100000 ) N ;
- spare1_nor2x1 NOR2x1_ASAP7_75t_R + PLACED ( 111700 100000 ) N ;
- spare1_ao22x1 AO22x1_ASAP7_75t_R + PLACED ( 110000 100270 ) FS ;
- spare1_oa22x2 OA22x2_ASAP7_75t_R + PLACED ( 110800 100270 ) FS ;
- spare1_bufx2 BUFx2_ASAP7_75t_R + PLACED ( 112000 100270 ) FS ;
- spare1_flop SDFHx1_ASAP7_75t_R + PLACED ( 110000 100540 ) N ;
- u_core.near_reg SDFHx1_ASAP7_75t_R + PLACED ( 60000 60000 ) N ;
- u_core.u_store.u_bank0_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 150000 100000 ) N ;
- _1_ NAND2x2_ASAP7_75t_R + PLACED ( 150000 120000 ) N ;
END COMPONENTS
NETS 4 ;
- spare0_low ( spare0_tie L ) ( spare0_invx2 A ) ( spare0_nand2x2 B ) ( spare0_nor2x1 A ) ( spare0_nor2x1 B )
  ( spare0_ao22x1 A1 ) ( spare0_ao22x1 A2 ) ( spare0_ao22x1 B1 ) ( spare0_ao22x1 B2 ) ( spare0_oa22x2 A1 ) ( spare0_oa22x2 A2 )
  ( spare0_oa22x2 B1 ) ( spare0_oa22x2 B2 ) ( spare0_bufx2 A ) ( spare0_flop D ) ( spare0_flop SI ) ( spare0_flop SE ) + USE SIGNAL ;
- spare1_low ( spare1_tie L ) ( spare1_invx2 A ) ( spare1_nand2x2 A ) ( spare1_nand2x2 B ) ( spare1_nor2x1 A ) ( spare1_nor2x1 B )
  ( spare1_ao22x1 A1 ) ( spare1_ao22x1 A2 ) ( spare1_ao22x1 B1 ) ( spare1_ao22x1 B2 ) ( spare1_oa22x2 A1 ) ( spare1_oa22x2 A2 )
  ( spare1_oa22x2 B1 ) ( spare1_oa22x2 B2 ) ( spare1_bufx2 A ) ( spare1_flop D ) ( spare1_flop SI ) ( spare1_flop SE ) + USE SIGNAL ;
- u_core.near_state ( u_core.near_reg QN ) ( spare0_nand2x2 A ) + USE SIGNAL ;
- u_core.near_next ( spare0_nand2x2 Y ) ( u_core.near_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
