/^  PIN rmii0_rxd\[0\]$/,/^  END rmii0_rxd\[0\]$/s/RECT .*/RECT  -10.0 1040.5 -7.0 1110.5 ;/
/^  PIN tdo$/,/^  END tdo$/s/RECT .*/RECT  600.0 112.5 670.0 115.5 ;/
/^    LAYER Metal3 ;$/a\     RECT  2200.000 2200.000 2300.000 2300.000 ;
