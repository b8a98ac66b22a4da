# As good.def, with one more register about 86 um from the only spare group
VERSION 5.8 ;
DESIGN gbx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 219402 127980 ) ;
COMPONENTS 12 ;
- spare0_tie TIELOx1_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
- spare0_invx2 INVx2_ASAP7_75t_R + PLACED ( 50500 50000 ) N ;
- spare0_nand2x2 NAND2x2_ASAP7_75t_R + PLACED ( 51000 50000 ) N ;
- spare0_nor2x1 NOR2x1_ASAP7_75t_R + PLACED ( 51700 50000 ) N ;
- spare0_ao22x1 AO22x1_ASAP7_75t_R + PLACED ( 50000 50270 ) FS ;
- spare0_oa22x2 OA22x2_ASAP7_75t_R + PLACED ( 50800 50270 ) FS ;
- spare0_bufx2 BUFx2_ASAP7_75t_R + PLACED ( 52000 50270 ) FS ;
- spare0_flop SDFHx1_ASAP7_75t_R + PLACED ( 50000 50540 ) N ;
- u_core.near_reg SDFHx1_ASAP7_75t_R + PLACED ( 60000 60000 ) N ;
- u_core.u_store.u_bank0_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 150000 100000 ) N ;
- _1_ NAND2x2_ASAP7_75t_R + PLACED ( 150000 120000 ) N ;
- u_core.far_reg SDFHx1_ASAP7_75t_R + PLACED ( 120000 100000 ) N ;
END COMPONENTS
NETS 1 ;
- spare0_low ( spare0_tie L ) ( spare0_invx2 A ) ( spare0_nand2x2 A ) ( spare0_nand2x2 B ) ( spare0_nor2x1 A ) ( spare0_nor2x1 B )
  ( spare0_ao22x1 A1 ) ( spare0_ao22x1 A2 ) ( spare0_ao22x1 B1 ) ( spare0_ao22x1 B2 ) ( spare0_oa22x2 A1 ) ( spare0_oa22x2 A2 )
  ( spare0_oa22x2 B1 ) ( spare0_oa22x2 B2 ) ( spare0_bufx2 A ) ( spare0_flop D ) ( spare0_flop SI ) ( spare0_flop SE ) + USE SIGNAL ;
END NETS
END DESIGN
