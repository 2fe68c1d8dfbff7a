# Reads leave their bank at issue instead of holding it until their word lands (apply to model/murphi/messages.m)
s/    banks\[p\]\[entry.bank\].busy := true;/    banks[p][entry.bank].busy := entry.write;/
/rule "read data lands"/,/complete(c, t, false);/ s/    free_bank(c, t);/    undefine banks[tags[c][t].pc][tags[c][t].bank];\n    banks[tags[c][t].pc][tags[c][t].bank].busy := false;/
