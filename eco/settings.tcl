# ---------------------------------------------------------------
# settings.tcl  settings of the release 1.1 layout ECO
# ---------------------------------------------------------------

# ===============================================================
# Saturating counters
# ===============================================================

set counters        {early_count skip_count}
set counter_width   16
set counter_flop    {u_seq.%s\[%d\]$_DFFE_PP0P_}
set flop_master     sg13g2_sdfrbpq_1
set hold_master     sg13g2_or2_1
set wrap_master     sg13g2_nor2b_1
set wrap_fanout     8      ;# the cells' Liberty fanout limit

# ===============================================================
# Response ties
# ===============================================================

set tie_master      sg13g2_tielo
set kept_port       {axi_bresp[0]}
set split_port      {axi_rresp[0]}

# ===============================================================
# Removed clock buffers
# ===============================================================

set removed_buffers {clkbuf_leaf_38_clk_core clkbuf_leaf_425_clk_core}
set removed_master  sg13g2_buf_16

# ===============================================================
# Placement and fill
# ===============================================================

set cell_prefix     eco_
set search_rows     12     ;# rows above and below a target searched first
set cell_layers     {Metal1 Metal2}
set metal_grid      10.0   ;# um, squares in which wires are looked up
set metal_weight    15.0   ;# um of distance that one wire over a spot costs
set eco_fill_prefix ECO_FILL_
