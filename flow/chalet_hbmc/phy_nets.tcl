# PHY ports straight to their partition pins

# Each PHY port sits at the die edge on its partition pin's track, just below
# the pin. A port buffer would sit outside the partition and turn each of these
# nets into a detour around it, which costs the read data its pin window, so
# the nets are left alone by port buffering and repair.
set_dont_touch [get_nets {ch*_phy_* ch*_rd_* ch*_rck_rst_n}]
