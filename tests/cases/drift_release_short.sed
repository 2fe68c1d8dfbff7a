# release one cycle earlier than the margin derived for it
s/^\(  localparam int RELEASE = RL + \)6;/\15;/
