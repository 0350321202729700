# Spare cells of the partition at stepping C0. The derivation of kinds, counts, sites and reach is in the plan's section on C0.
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
    bufs BUFx6f_ASAP7_75t_L
    tiehi TIEHIx1_ASAP7_75t_L
    tie TIELOx1_ASAP7_75t_L
  }
  clusters {
    logic {ff nand2 nor2 and2 or2 ao22 ao21 oa21 xor2 inv inv buf bufs tiehi tie}
    link {bufs and2 or2 nand2 nor2 inv tie}
  }
  sites {
    {
      name entry
      cluster logic
      flops {^[^.]+$}
      clock clk
    }
    {
      name entry_queue
      cluster logic
      flops {^u_entry_queue[.]}
      clock clk
    }
    {
      name level3_node
      cluster logic
      flops {^u_level3_node[.]}
      clock clk
    }
    {
      name level3_queue0
      cluster logic
      flops {^u_level3_queue0[.]}
      clock clk
    }
    {
      name level3_queue1
      cluster logic
      flops {^u_level3_queue1[.]}
      clock clk
    }
    {
      name level4_node0
      cluster logic
      flops {^u_level4_node0[.]}
      clock clk
    }
    {
      name level4_node1
      cluster logic
      flops {^u_level4_node1[.]}
      clock clk
    }
    {
      name leaf0
      cluster logic
      flops {^u_leaf0[.]}
      clock clk
    }
    {
      name leaf1
      cluster logic
      flops {^u_leaf1[.]}
      clock clk
    }
    {
      name leaf2
      cluster logic
      flops {^u_leaf2[.]}
      clock clk
    }
    {
      name leaf3
      cluster logic
      flops {^u_leaf3[.]}
      clock clk
    }
    {
      name leaf_queue0
      cluster logic
      flops {^u_leaf_queue0[.]}
      clock clk
    }
    {
      name leaf_queue1
      cluster logic
      flops {^u_leaf_queue1[.]}
      clock clk
    }
    {
      name leaf_queue2
      cluster logic
      flops {^u_leaf_queue2[.]}
      clock clk
    }
    {
      name leaf_queue3
      cluster logic
      flops {^u_leaf_queue3[.]}
      clock clk
    }
    {
      name egress0
      cluster link
      ports {^eg_(valid|credit)\[0\]$}
      clock {}
    }
    {
      name egress1
      cluster link
      ports {^eg_(valid|credit)\[1\]$}
      clock {}
    }
    {
      name egress2
      cluster link
      ports {^eg_(valid|credit)\[2\]$}
      clock {}
    }
    {
      name egress3
      cluster link
      ports {^eg_(valid|credit)\[3\]$}
      clock {}
    }
  }
  narrow_bits 16
  reach_um {
    ff 110
    ao22 110
    ao21 110
    oa21 110
    xor2 110
    buf 110
    tiehi 110
    nand2 45
    nor2 45
    and2 45
    or2 45
    inv 45
    bufs 45
  }
}
