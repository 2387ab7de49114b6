VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN snt_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 12960 ) ;
COMPONENTS 6 ;
    - u_rx_side_a.u_front.input_word\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - _00003_ INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_tx_out_a.tx_word\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - hold2 AND2x2_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - spare_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
END COMPONENTS
END DESIGN
