# Sequencer whose reset-recovery counter keeps its value through reset (apply to ch_sequencer.sv)
s/recovery_q <= '0;/recovery_q <= recovery_q;/
