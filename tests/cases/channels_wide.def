VERSION 5.8 ;
DESIGN twill_rdu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 388800 489984 ) ;
COMPONENTS 8 ;
    - u_part0 rdu_part + FIXED ( 0 9984 ) N ;
    - u_part1 rdu_part + FIXED ( 0 129984 ) N ;
    - u_part2 rdu_part + FIXED ( 0 253824 ) N ;
    - u_part3 rdu_part + FIXED ( 0 369984 ) N ;
    - u_part4 rdu_part + FIXED ( 214464 9984 ) FN ;
    - u_part5 rdu_part + FIXED ( 214464 129984 ) FN ;
    - u_part6 rdu_part + FIXED ( 214464 249984 ) FN ;
    - u_part7 rdu_part + FIXED ( 214464 369984 ) FN ;
END COMPONENTS
END DESIGN
