# Test input of make check-abstract, written for this project (flow/lib/abstract_check.py).
VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 1 ;
- u_blk blk + FIXED ( 20000 20000 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M2 36 + SHAPE FOLLOWPIN ( 0 18000 ) ( 60000 18000 ) ;
END SPECIALNETS
NETS 2 ;
- n_a ( u_blk a )
  + ROUTED M4 ( 10000 24976 ) ( 20100 * ) ;
- n_b ( a b )
  + ROUTED M2 ( 10000 19000 ) ( 50000 * ) VIA12
  NEW M4 ( 10000 29500 ) ( 50000 * ) ;
END NETS
END DESIGN
