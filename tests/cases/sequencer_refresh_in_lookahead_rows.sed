# Table rule 5 is dropped and the reset table has a refresh entry of PC 0 in row 4 (apply to model/murphi/sequencer.m)
/^    if row < REFRESH_LOOKAHEAD & e.kind = REFRESH then/,+2d
/^  if t = RESET_TABLE then/,/^  else/ s/^    case 13:/    case 4:/
