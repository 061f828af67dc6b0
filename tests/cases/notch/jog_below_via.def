VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jog_below_via ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 2 ;
- net_a
  + ROUTED Metal2 ( 5080 5860 ) ( * 5880 )
  NEW Metal2 ( 5075 5880 ) ( 5080 * )
  NEW Metal2 ( 5075 5590 ) ( * 5880 )
  NEW Metal2 ( 4600 5590 ) ( 5075 * )
  NEW Metal2 ( 4600 2000 ) ( * 5590 )
  NEW Metal1 ( 5080 5860 ) Via1_YY
  NEW Metal2 ( 5080 5880 ) Via2_YX
  NEW Metal2 ( 5080 5880 ) RECT ( -100 0 100 570 ) ;
- net_b
  + ROUTED Metal2 ( 10080 5860 ) ( * 5880 )
  NEW Metal2 ( 10075 5880 ) ( 10080 * )
  NEW Metal2 ( 10075 5589 ) ( * 5880 )
  NEW Metal2 ( 9600 5589 ) ( 10075 * )
  NEW Metal2 ( 9600 2000 ) ( * 5589 )
  NEW Metal1 ( 10080 5860 ) Via1_YY
  NEW Metal2 ( 10080 5880 ) Via2_YX
  NEW Metal2 ( 10080 5880 ) RECT ( -100 0 100 570 ) ;
END NETS
END DESIGN
