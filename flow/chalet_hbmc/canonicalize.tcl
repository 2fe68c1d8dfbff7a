# Every register keeps the encoding of the RTL. The fsm pass would recode the
# configuration unit's state one-hot, and with SYNTH_HIERARCHICAL the first
# coarse synthesis runs it without SYNTH_ARGS, so -nofsm cannot stop it there.
setattr -set fsm_encoding {"none"} {t:$dff} {t:$adff} %u {%co:+[Q]} {w:*} %i
