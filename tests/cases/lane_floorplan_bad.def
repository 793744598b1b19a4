VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rlc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 51354 129870 ) ;
COMPONENTS 5 ;
    - u_stage_hi.u_ram fakeram7_128x64 + FIXED ( 34614 0 ) N ;
    - u_stage_lo.u_ram fakeram7_128x64 + FIXED ( 34614 21600 ) FN ;
    - u_grant_queue.u_ram fakeram7_64x28 + FIXED ( 30000 110000 ) E ;
    - u_out.valid DFFHQNx1_ASAP7_75t_L + PLACED ( 33750 5130 ) N ;
    - u_regs.u_sync_request.stage1 SDFHx1_ASAP7_75t_L + PLACED ( 10000 5130 ) N ;
END COMPONENTS
PINS 4 ;
    - pdu_valid + NET pdu_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 51342 60000 ) N ;
    - resv_valid + NET resv_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 51342 70000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5000 12 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 6000 12 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regs.u_sync_request.stage1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_regs.u_sync_request.stage1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
