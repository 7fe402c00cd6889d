# checks_partition.def with its M6 wire moved up two tracks to y = 0.144 um, the track that the abstract leaves
# free, and the whole view shifted by (1, 2) um. mirrored in u_egress_7 (FS), the wire lies under the top's wire
# over that partition in checks_top.def, so the reserved-track item must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsq_egress ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 1000 2000 ) ( 11080 11984 ) ;
NETS 1 ;
- n_bus
  + ROUTED M5 ( 3000 2600 ) ( * 2144 ) VIA56
  NEW M6 ( 3000 2144 ) ( 7000 * ) ;
END NETS
END DESIGN
