# Partition pins with pcs_valid moved to the east edge: the floorplan check must fail
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gbx_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 101628 29970 ) ;
PINS 6 ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 14988 ) N ;
    - pcs_valid + NET pcs_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 101586 700 ) N ;
    - pcs_data[0] + NET pcs_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 940 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 101586 15036 ) N ;
    - eb_data[0] + NET eb_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 101586 9324 ) N ;
    - eb_valid + NET eb_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 101586 8844 ) N ;
END PINS
END DESIGN
