VERSION 5.8 ;
DESIGN checker_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - net44451 ( u_a Y ) ( u_b A )
      + ROUTED M2 ( 9549 125667 ) ( 9621 * )
      NEW M2 ( 9621 125667 ) RECT ( -9 -9 9 9 ) ;
    - net44452 ( u_c Y ) ( u_d A )
      + ROUTED M2 ( 9621 125667 ) ( 9691 * ) ;
END NETS
END DESIGN
