s/ ( @USED@ @PIN@ )//
s/ ( @TIE@ L )/& ( @USED@ @PIN@ )/
