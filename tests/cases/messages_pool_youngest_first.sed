# The dispatch pool sends its youngest entry with a credit first (apply to model/murphi/messages.m)
s/j < i \& send_candidate(c, j)/j > i \& send_candidate(c, j)/
