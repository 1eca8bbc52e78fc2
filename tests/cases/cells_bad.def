VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 7560 ) ;
COMPONENTS 4 ;
    - invert sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - drive sg13g2_buf_16 + PLACED ( 2000 0 ) N ;
    - slow sg13g2_dlygate4sd1_1 + PLACED ( 0 3780 ) FS ;
    - fill sg13g2_fill_2 + PLACED ( 10000 3780 ) FS ;
END COMPONENTS
END DESIGN
