// Counting monitors of the throughput runs, compiled only into the counting build
bind hbmc_channel hbmc_channel_counts u_channel_counts (.clk(clk));
bind top_class_port hbmc_class_counts u_class_counts (.clk(clk));
bind chalet_hbmc hbmc_counts_report u_counts_report (.clk(clk));
