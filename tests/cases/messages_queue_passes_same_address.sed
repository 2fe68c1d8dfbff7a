# The PC queue lets a request pass an older one to the same address (apply to model/murphi/messages.m at two tags)
s/    if j < i \& queue\[p\]\[j\].bank = queue\[p\]\[i\].bank then/    if false then/
