# The pending refresh count holds one entry (apply to model/murphi/sequencer.m)
s/^  PENDING_MAX: 6;/  PENDING_MAX: 1;/
