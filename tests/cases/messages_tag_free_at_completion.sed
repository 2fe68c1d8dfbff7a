# A tag is given out again once its request completes, before its response is taken (apply to model/murphi/messages.m)
s/    if tags\[c\]\[t\].state != FREE then/    if tags[c][t].state = WAITING then/
s/    if !found \& tags\[c\]\[u\].state = FREE then/    if !found \& tags[c][u].state != WAITING then/
