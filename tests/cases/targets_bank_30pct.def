# A bank at 30% utilization, far below its target
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hos_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
- TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
- TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
- u_queue.entry_q_reg[0] DFFHQNx1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
- u_queue.entry_q_reg[1] DFFHQNx1_ASAP7_75t_R + PLACED ( 1296 1350 ) FS ;
- u_queue.entry_q_reg[2] DFFHQNx1_ASAP7_75t_R + PLACED ( 1296 1620 ) N ;
- u_queue.entry_q_reg[3] DFFHQNx1_ASAP7_75t_R + PLACED ( 1296 1890 ) FS ;
- u_queue.entry_q_reg[4] DFFHQNx1_ASAP7_75t_R + PLACED ( 2484 1080 ) N ;
- u_queue.inv_0 INVx1_ASAP7_75t_R + PLACED ( 3672 1080 ) N ;
- u_queue.inv_1 INVx1_ASAP7_75t_R + PLACED ( 3672 1350 ) FS ;
- u_queue.inv_2 INVx1_ASAP7_75t_R + PLACED ( 3672 1620 ) N ;
- u_queue.inv_3 INVx1_ASAP7_75t_R + PLACED ( 3672 1890 ) FS ;
- DECAP_0 DECAPx2_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
- DECAP_1 DECAPx2_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
- FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
- FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 5508 1620 ) N ;
- FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 5616 1620 ) N ;
- FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 5400 1890 ) FS ;
- FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 5508 1890 ) FS ;
- FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 5616 1890 ) FS ;
END COMPONENTS
END DESIGN
