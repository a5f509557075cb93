# Replaces the map_luts step of synth_lattice, which takes no ABC script
check -latchonly -assert
techmap -map +/lattice/latches_map.v
abc9 -maxlut 4 -W 300 -script +&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,-W,300,-t,-v;&mfs
clean
