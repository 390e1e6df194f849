VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_reach_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
COMPONENTS 8 ;
- u_unit.state_q[0]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
- u_unit.state_q[1]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 2000 ) N ;
- u_unit.count_q[0]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 100000 50000 ) N ;
- u_unit.data_q[0]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 30000 ) N ;
- spare_ungated_0_nand2_0 NAND2x1p5_ASAP7_75t_R + PLACED ( 3000 3000 ) N ;
- spare_ungated_0_nand2_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 3500 3000 ) N ;
- spare_ungated_0_dffhqn_0 DFFHQNx2_ASAP7_75t_R + PLACED ( 3000 3540 ) N ;
- spare_ungated_0_dffhqn_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 4300 3540 ) N ;
END COMPONENTS
END DESIGN
