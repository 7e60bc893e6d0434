VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5940 3240 ) ;
ROW ROW_0 asap7sc7p5t 270 270 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 270 540 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 270 810 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 270 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 270 1350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 270 1620 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 270 1890 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 270 2160 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 270 2430 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 270 2700 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
- r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 270 270 ) N ;
- r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1350 270 ) N ;
- r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2430 270 ) N ;
- r3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3510 270 ) N ;
- r4 DFFHQNx1_ASAP7_75t_R + PLACED ( 4590 270 ) N ;
- r5 DFFHQNx1_ASAP7_75t_R + PLACED ( 270 540 ) FS ;
- r6 DFFHQNx1_ASAP7_75t_R + PLACED ( 1350 540 ) FS ;
- r7 DFFHQNx1_ASAP7_75t_R + PLACED ( 2430 540 ) FS ;
- r8 DFFHQNx1_ASAP7_75t_R + PLACED ( 3510 540 ) FS ;
- r9 DFFHQNx1_ASAP7_75t_R + PLACED ( 4590 540 ) FS ;
- r10 DFFHQNx1_ASAP7_75t_R + PLACED ( 270 810 ) N ;
- r11 DFFHQNx1_ASAP7_75t_R + PLACED ( 1350 810 ) N ;
- r12 DFFHQNx1_ASAP7_75t_R + PLACED ( 2430 810 ) N ;
- r13 DFFHQNx1_ASAP7_75t_R + PLACED ( 3510 810 ) N ;
- r14 DFFHQNx1_ASAP7_75t_R + PLACED ( 4590 810 ) N ;
- r15 DFFHQNx1_ASAP7_75t_R + PLACED ( 270 1080 ) FS ;
- r16 DFFHQNx1_ASAP7_75t_R + PLACED ( 1350 1080 ) FS ;
- r17 DFFHQNx1_ASAP7_75t_R + PLACED ( 2430 1080 ) FS ;
- r18 DFFHQNx1_ASAP7_75t_R + PLACED ( 3510 1080 ) FS ;
- r19 DFFHQNx1_ASAP7_75t_R + PLACED ( 4590 1080 ) FS ;
END COMPONENTS
END DESIGN
