# Existing registers whose next state the change alters. New registers are found by name.
u_ring.out_data[0]          # ID bit 0 in the read data flit
u_ring.out_data[1]          # ID bit 1 in the read data flit
u_ring.read_high[0]         # CTRL bit 16 in the held high half
u_pack.stage_head_data[29]  # header bit 29
