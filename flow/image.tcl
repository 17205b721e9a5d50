# Layout for the picture

read_db $::env(RFE_INPUT)
write_def [file rootname $::env(RFE_OUTPUT)].def
