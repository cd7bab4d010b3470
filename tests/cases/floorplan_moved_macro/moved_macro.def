VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN extractor ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - u_record_buffer.u_bank1.u_ram fakeram7_256x256 + FIXED ( 140000 40000 ) N ;
END COMPONENTS
END DESIGN
