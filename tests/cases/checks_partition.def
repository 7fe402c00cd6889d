# routed view of the test partition, written by hand to match checks_partition.lef (10.08 x 9.984 um): one net
# on M6 along y = 0.080 um, a track that the abstract covers, reached from M5 by a VIA56. a top wire on the free
# track above it keeps exactly the M6 spacing, so every top case passes against it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsq_egress ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10080 9984 ) ;
NETS 1 ;
- n_bus
  + ROUTED M5 ( 2000 600 ) ( * 80 ) VIA56
  NEW M6 ( 2000 80 ) ( 6000 * ) ;
END NETS
END DESIGN
