# The lookahead holds no bank for a pending refresh entry (apply to model/murphi/sequencer.m)
s/^  return (b + BANKS - rotation\[p\]) % BANKS < held;/  return false;/
