s/^\(  SIZE \)[0-9.]*/\1100.0/
0,/LAYER M4 ;/s//LAYER M6 ;/
