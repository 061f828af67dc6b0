# Net _073193_ of run r27's final DEF with its Metal2 segment from (1735680 1979040) to (1735680 1981560) taken out, made by
# awk '/^    - _073193_ /,/;$/' 6_final.def | grep -v 'NEW Metal2 ( 1735680 1979040 ) ( \* 1981560 )'
    - _073193_ ( _153099_ B1 ) ( _243747_ B ) ( _243751_ A ) ( _153101_ B1 ) ( _153157_ B ) ( _153096_ Y ) + USE SIGNAL
      + ROUTED Metal2 ( 1740000 1971060 ) ( * 1971480 )
      NEW Metal3 ( 1735680 1971060 ) ( 1740000 * )
      NEW Metal2 ( 1735680 1971060 ) ( * 1979040 )
      NEW Metal2 ( 1735680 1979040 ) ( 1737120 * )
      NEW Metal3 ( 1733760 1979040 ) ( 1735680 * )
      NEW Metal2 ( 1736640 1981560 ) ( * 1982400 )
      NEW Metal2 ( 1735680 1981560 ) ( 1736640 * )
      NEW Metal2 ( 1735680 1945860 ) ( * 1971060 )
      NEW Metal1 ( 1735680 1945860 ) Via1_YY
      NEW Metal1 ( 1740000 1971480 ) Via1_YY
      NEW Metal2 ( 1740000 1971060 ) Via2_YX
      NEW Metal2 ( 1735680 1971060 ) Via2_YX
      NEW Metal1 ( 1735680 1979040 ) Via1_YY
      NEW Metal1 ( 1737120 1979040 ) Via1_YY
      NEW Metal1 ( 1733760 1979040 ) Via1_YY
      NEW Metal2 ( 1733760 1979040 ) Via2_YX
      NEW Metal2 ( 1735680 1979040 ) Via2_YX
      NEW Metal1 ( 1736640 1982400 ) Via1_XY
      NEW Metal2 ( 1740000 1971480 ) RECT ( -100 0 100 155 ) 
      NEW Metal2 ( 1733760 1979040 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 1735680 1979040 ) RECT ( -100 -570 100 0 )  ;
