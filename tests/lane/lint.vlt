`verilator_config

// The kit's bank model has a timing check block and its notifier
lint_off -rule SPECIFYIGN -file "*/fakeram_256x128.v"
lint_off -rule UNUSEDSIGNAL -file "*/fakeram_256x128.v" -match "*notifier*"

// The cell model is named after the kit's cell
lint_off -rule DECLFILENAME -file "*/icg_model.sv"

// Scan chains are stitched after synthesis, so scan_in has no load in RTL
lint_off -rule UNUSEDSIGNAL -file "*/rfe_lane.sv" -match "*scan_in*"

// Bank words use bits 79:0 of the 128-bit macro
lint_off -rule UNUSEDSIGNAL -file "*/rfe_lane.sv" -match "*read_word*"

// tile and tile_col are the dispatcher's, a bound compare is its sum's sign,
// and a corner keeps only the bits that its users need
lint_off -rule UNUSEDSIGNAL -file "*/rfe_footprint.sv"

// The lookahead and the edge request use a few fields of a queue entry
lint_off -rule UNUSEDSIGNAL -file "*/rfe_tag_lookup.sv" -match "*'look_entry'*"
lint_off -rule UNUSEDSIGNAL -file "*/rfe_tag_lookup.sv" -match "*'source'*"
lint_off -rule UNUSEDSIGNAL -file "*/rfe_lane_pkg.sv" -match "*'request'*"
lint_off -rule UNUSEDSIGNAL -file "*/rfe_tag_lookup.sv" -match "*'miss_skid'*"
lint_off -rule UNUSEDSIGNAL -file "*/rfe_tag_lookup.sv" -match "*'token'*"
lint_off -rule UNUSEDSIGNAL -file "*/rfe_row_stream.sv" -match "*'raise_source'*"

// Tag bit 27 is written as zero and never compared
lint_off -rule UNUSEDSIGNAL -file "*/rfe_tag_lookup.sv" -match "*'check_tag'*"

// The index takes whole coordinates so that its function can change alone
lint_off -rule UNUSEDSIGNAL -file "*/rfe_line_index.sv"

// The row stream keeps the whole derived request, and sends an edge request
// from the read port, so the current copy of the edge fields has no load
lint_off -rule UNUSEDSIGNAL -file "*/rfe_row_stream.sv" -match "*'current'*"

// The assertions' reset flag starts low in simulation and is set by the reset
lint_off -rule PROCASSINIT -file "*/rfe_*.sv" -match "*reset_seen*"
