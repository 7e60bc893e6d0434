VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN orewa_xc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 489996 190080 ) ;
COMPONENTS 16 ;
    - u_port0 orewa_port + FIXED ( 31968 7560 ) N ;
    - u_port1 orewa_port + FIXED ( 141264 7560 ) N ;
    - u_port2 orewa_port + FIXED ( 250128 7560 ) N ;
    - u_port3 orewa_port + FIXED ( 359424 7560 ) N ;
    - u_switch.g_egress\[0\].u_tsi.u_ram.u_macro fakeram7_256x256 + FIXED ( 52906 93456 ) N ;
    - u_switch.g_egress\[1\].u_tsi.u_ram.u_macro fakeram7_256x256 + FIXED ( 165846 93456 ) N ;
    - u_switch.g_egress\[2\].u_tsi.u_ram.u_macro fakeram7_256x256 + FIXED ( 278786 93456 ) N ;
    - u_switch.g_egress\[3\].u_tsi.u_ram.u_macro fakeram7_256x256 + FIXED ( 391726 93456 ) N ;
    - u_switch.g_ingress\[0\].u_tsi.u_ram.u_macro fakeram7_256x256 + FIXED ( 2376 93456 ) FN ;
    - u_switch.g_ingress\[1\].u_tsi.u_ram.u_macro fakeram7_256x256 + FIXED ( 115316 93456 ) FN ;
    - u_switch.g_ingress\[2\].u_tsi.u_ram.u_macro fakeram7_256x256 + FIXED ( 228256 93456 ) FN ;
    - u_switch.g_ingress\[3\].u_tsi.u_ram.u_macro fakeram7_256x256 + FIXED ( 341196 93456 ) FN ;
    - u_switch.u_map.g_bank\[0\].u_bank.u_macro fakeram7_128x64 + FIXED ( 185382 65088 ) FN ;
    - u_switch.u_map.g_bank\[1\].u_bank.u_macro fakeram7_128x64 + FIXED ( 218268 65088 ) N ;
    - u_switch.g_fill.u_buffer BUFx2_ASAP7_75t_R + PLACED ( 300000 40000 ) N ;
    - u_switch.g_stray.u_buffer BUFx2_ASAP7_75t_R + PLACED ( 460000 170000 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 429996 130080 ) ( 489996 190080 ) ;
END BLOCKAGES
END DESIGN
