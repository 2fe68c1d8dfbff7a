# The response port answers the latest completion first (apply to model/murphi/messages.m)
s/    t := done\[c\]\[0\];/    t := done[c][done_count[c] - 1];/
s/      if j + 1 < done_count\[c\] then/      if false then/
