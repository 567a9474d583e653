# Read by the layout stages and the flat timing check after mcfi_top.func.sdc, never by sign-off.

# FORWARDED CLOCKS
# The layout's timer times the pix_clk network into each pix_clk_out pin as a data path against pix_clk, with the
# pin's generated clock as its start (333 ps short at SS on the layout of top-signoff-4), while sign-off's timer
# finds no path there. The pins carry pix_clk itself, so no data requirement applies to them, and repair must not
# buffer the forwarded clocks as data.
set_false_path -to [get_ports {pix_clk_out[*]}]
