# Spare cells of the top at stepping C0. The derivation of kinds, counts, sites and reach is in the plan's section on C0.
# Read by flow/spares.tcl at placement and by the spare-cell check (scripts/spare_cells.py).
set spare_plan {
  prefix spare_
  kinds {
    ff SDFHx1_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    and2 AND2x2_ASAP7_75t_L
    or2 OR2x2_ASAP7_75t_L
    ao22 AO22x1_ASAP7_75t_L
    ao21 AO21x1_ASAP7_75t_L
    oa21 OA21x2_ASAP7_75t_L
    xor2 XOR2x1_ASAP7_75t_L
    inv INVx2_ASAP7_75t_L
    buf BUFx2_ASAP7_75t_L
    bufs BUFx12f_ASAP7_75t_L
    tiehi TIEHIx1_ASAP7_75t_L
    tie TIELOx1_ASAP7_75t_L
  }
  clusters {
    logic {ff nand2 nor2 and2 or2 ao22 ao21 oa21 xor2 inv inv buf bufs tiehi tie}
    column {bufs and2 or2 nand2 nor2 inv tie}
    channel {bufs inv tie}
  }
  sites {
    {
      name ingress
      cluster logic
      flops {^u_ingress[.]}
      clock clk
    }
    {
      name north_link
      cluster logic
      ports ^in_(valid|credit)
      clock clk
    }
    {
      name ingress_queue
      cluster logic
      flops {^u_ingress_queue[.]}
      clock clk
    }
    {
      name register_port
      cluster logic
      flops {^u_csr_port[.]}
      clock reg_clk
    }
    {
      name register_core
      cluster logic
      flops {^u_csr_core[.]}
      clock clk
    }
    {
      name registers
      cluster logic
      flops {^u_regs[.]}
      clock clk
    }
    {
      name core_reset
      cluster logic
      flops {^u_core_reset[.]}
      clock clk
    }
    {
      name root_node
      cluster logic
      flops {^u_root_node[.]}
      clock clk
    }
    {
      name root_queue0
      cluster logic
      flops {^u_root_queue0[.]}
      clock clk
    }
    {
      name root_queue1
      cluster logic
      flops {^u_root_queue1[.]}
      clock clk
    }
    {
      name level2_node0
      cluster logic
      flops {^u_level2_node0[.]}
      clock clk
    }
    {
      name level2_node1
      cluster logic
      flops {^u_level2_node1[.]}
      clock clk
    }
    {
      name link0
      cluster logic
      flops {^g_link\W+0\W}
      clock clk
    }
    {
      name link1
      cluster logic
      flops {^g_link\W+1\W}
      clock clk
    }
    {
      name link2
      cluster logic
      flops {^g_link\W+2\W}
      clock clk
    }
    {
      name link3
      cluster logic
      flops {^g_link\W+3\W}
      clock clk
    }
  }
  column_sites {
    cluster column
    groups 16
    buffers {port_buffer_eg_valid_%d port_buffer_eg_credit_%d}
  }
  channel_sites {
    cluster channel
    pairs {
      {u_subtree0 u_subtree1}
      {u_subtree2 u_subtree3}
    }
    spine_inset 4.0
  }
  narrow_bits 16
  reach_um {
    ff 300
    ao22 300
    ao21 300
    oa21 300
    xor2 300
    buf 300
    tiehi 300
    nand2 50
    nor2 50
    and2 50
    or2 50
    inv 50
    bufs 50
  }
}
