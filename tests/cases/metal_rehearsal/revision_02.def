VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 18 ;
    - revision_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - revision_spare_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 10162 10260 ) N ;
    - revision_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 10000 10530 ) FS ;
    - revision_spare_tie_1 TIEHIx1_ASAP7_75t_R + PLACED ( 10162 10530 ) FS ;
    - u_registers._4101_ AO22x1_ASAP7_75t_R + PLACED ( 11000 10260 ) N ;
    - u_registers._4102_ AO22x1_ASAP7_75t_R + PLACED ( 11000 10530 ) FS ;
    - spare_3_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 15000 10260 ) N ;
    - spare_3_tielo TIELOx1_ASAP7_75t_R + PLACED ( 15162 10260 ) N ;
    - spare_3_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 15324 10260 ) N ;
    - spare_3_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 15540 10260 ) N ;
    - spare_7_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 40000 20250 ) N ;
    - spare_7_tielo TIELOx1_ASAP7_75t_R + PLACED ( 40162 20250 ) N ;
    - spare_7_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 40324 20250 ) N ;
    - spare_7_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 40540 20250 ) N ;
    - spare_9_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 90000 60210 ) N ;
    - spare_9_tielo TIELOx1_ASAP7_75t_R + PLACED ( 90162 60210 ) N ;
    - spare_9_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 90324 60210 ) N ;
    - spare_9_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 90540 60210 ) N ;
END COMPONENTS
NETS 8 ;
    - revision\[0\] ( revision_tie_0 H ) ( u_registers._4101_ A1 ) + USE SIGNAL
      + ROUTED M2 ( 10027 10395 ) ( 11100 * ) ;
    - revision\[1\] ( revision_tie_1 L ) ( u_registers._4102_ A1 ) + USE SIGNAL
      + ROUTED M2 ( 10027 10665 ) ( 11100 * ) ;
    - spare_3_tielo_L ( spare_3_tielo L ) ( spare_3_buf_0 A ) ( spare_3_buf_1 A ) + USE SIGNAL ;
    - spare_3_tiehi_H ( spare_3_tiehi H ) + USE SIGNAL ;
    - spare_7_tielo_L ( spare_7_tielo L ) ( spare_7_buf_0 A ) ( spare_7_buf_1 A ) + USE SIGNAL ;
    - spare_7_tiehi_H ( spare_7_tiehi H ) + USE SIGNAL ;
    - spare_9_tielo_L ( spare_9_tielo L ) ( spare_9_buf_1 A ) + USE SIGNAL ;
    - spare_9_tiehi_H ( spare_9_tiehi H ) ( spare_9_buf_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
