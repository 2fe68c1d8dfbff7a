# Class 0 takes an activate packet while another activation is open (apply to model/murphi/messages.m)
s/    return !activate_open;/    return true;/
