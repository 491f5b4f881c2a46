# the functional constraints with the mesh clock at 500 ps, far shorter than the layout meets
set ::CLK_PERIOD 500.0
source constraints/juliaca.sdc
