# A spare group and a register 14 um from it; the bank gate far off is not counted
VERSION 5.8 ;
DESIGN gbx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 219402 127980 ) ;
COMPONENTS 6 ;
- spare0_tie TIELOx1_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
- spare0_invx2 INVx2_ASAP7_75t_R + PLACED ( 50500 50000 ) N ;
- spare0_flop SDFHx1_ASAP7_75t_R + PLACED ( 51000 50000 ) N ;
- u_core.near_reg SDFHx1_ASAP7_75t_R + PLACED ( 60000 60000 ) N ;
- u_core.u_store.u_bank0_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 150000 100000 ) N ;
- _1_ NAND2x2_ASAP7_75t_R + PLACED ( 150000 120000 ) N ;
END COMPONENTS
END DESIGN
