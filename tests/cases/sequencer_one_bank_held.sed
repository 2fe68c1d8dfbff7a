# Pending refresh entries hold only the rotation bank, whatever their count (apply to model/murphi/sequencer.m)
s/^  return (b + BANKS - rotation\[p\]) % BANKS < held;/  return held > 0 \& rotation[p] = b;/
