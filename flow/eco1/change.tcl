# Revision 1.1 logic, gate by gate
# Each input is a polarity and a signal: + asks for a net that carries the signal, - for one that
# carries its complement. A signal is a register of 1.0, a net of 1.0 that carries it (net) or its
# complement (inv), or a new gate's output. The step nets of the dispatch and the candidate buffer
# have no register; their names are those of the 1.0 netlist, as scripts/eco_nets.py finds them.

proc reg {name} { return [list reg $name] }
proc new {name} { return [list new $name] }
set core_reset [reg {u_reset_stretch.rst_n_out$_DFFE_PN0P_}]

# Hit loaders' drops, next to the loaders
set hits [lmap k {0 1 2 3} { reg "u_core.g_loader\[$k\].u_hit_loader.drop\$_SDFF_PP0_" }]
gate hit_01 nand2 [list [list - [lindex $hits 0]] [list - [lindex $hits 1]]]
gate hit_23 nand2 [list [list - [lindex $hits 2]] [list - [lindex $hits 3]]]
gate hit_none nor2 [list [list + [new hit_01]] [list + [new hit_23]]]
gate hit_d nor2 [list [list - [new hit_none]] [list - $core_reset]]
gate hit_seen flop [list [list + [new hit_d]]]

# Strip loader's drop
gate strip_d nor2 [list [list - [reg {u_core.u_strip_loader.drop$_SDFF_PP0_}]] [list - $core_reset]]
gate strip_seen flop [list [list + [new strip_d]]]

# Doublet builders' group and list drops, 18 bits
# The two list_drop[0] bits that have a true copy in 1.0 pair in a NOR2, the rest in NAND2s.
set builder_bits {}
foreach b {0 1 2} {
  foreach field {group_drop list_drop} {
    foreach i {0 1 2} {
      if {$field eq "list_drop" && $i == 0 && $b != 1} continue
      lappend builder_bits [reg "u_core.g_builder\[$b\].u_doublet_builder.$field\[$i\]\$_SDFF_PP0_"]
    }
  }
}
foreach {first second} $builder_bits pair {0 1 2 3 4 5 6 7} {
  gate builder_pair$pair nand2 [list [list - $first] [list - $second]]
}
foreach quad {0 1 2 3} {
  gate builder_quad$quad nor2 [list [list + [new builder_pair[expr {2 * $quad}]]] [list + [new builder_pair[expr {2 * $quad + 1}]]]]
}
gate builder_low nand2 [list [list - [new builder_quad0]] [list - [new builder_quad1]]]
gate builder_high nand2 [list [list - [new builder_quad2]] [list - [new builder_quad3]]]
gate builder_none nor2 [list [list + [new builder_low]] [list + [new builder_high]]]
gate builder_list0_none nor2 [list \
  [list + [reg {u_core.g_builder[0].u_doublet_builder.list_drop[0]$_SDFF_PP0_}]] \
  [list + [reg {u_core.g_builder[2].u_doublet_builder.list_drop[0]$_SDFF_PP0_}]]]
gate builder_d aoi22 [list [list - [new builder_none]] [list - [new builder_list0_none]] [list - $core_reset] ""]
gate builder_seen flop [list [list + [new builder_d]]]

# Dispatch's dropped quadruplets, 12 bits out of its subtractor
# Eight of the bits come as complements, four as true values.
foreach {name signal} {
  q0 {inv _050450_}  q1 {inv _050449_}  q2 {net _050447_}  q3 {inv _050446_}
  q4 {inv _050440_}  q5 {net _050435_}  q6 {net _050432_}  q7 {inv _050429_}
  q8 {inv net21800}  q9 {inv net21847}  q10 {inv _050420_}  q11 {net net21846}
} {
  set quad_bit($name) $signal
}
gate quad_01 nand2 [list [list - $quad_bit(q0)] [list - $quad_bit(q1)]]
gate quad_34 nand2 [list [list - $quad_bit(q3)] [list - $quad_bit(q4)]]
gate quad_78 nand2 [list [list - $quad_bit(q7)] [list - $quad_bit(q8)]]
gate quad_910 nand2 [list [list - $quad_bit(q9)] [list - $quad_bit(q10)]]
gate quad_25 nor2 [list [list + $quad_bit(q2)] [list + $quad_bit(q5)]]
gate quad_611 nor2 [list [list + $quad_bit(q6)] [list + $quad_bit(q11)]]
gate quad_low nor2 [list [list + [new quad_01]] [list + [new quad_34]]]
gate quad_high nor2 [list [list + [new quad_78]] [list + [new quad_910]]]
gate quad_inverted nand2 [list [list - [new quad_low]] [list - [new quad_high]]]
gate quad_true nand2 [list [list - [new quad_25]] [list - [new quad_611]]]
gate quad_none nor2 [list [list + [new quad_inverted]] [list + [new quad_true]]]
gate quad_d nor2 [list [list - [new quad_none]] [list - $core_reset]]
gate quad_seen flop [list [list + [new quad_d]]]

# Candidate buffer's drop step, 3 bits out of its ranking loop
gate cand_02 nor2 [list [list + {net net9880}] [list + {net _021554_}]]
gate cand_d aoi22 [list [list - [new cand_02]] [list - {inv net9889}] [list - $core_reset] ""]
gate cand_seen flop [list [list + [new cand_d]]]

# DROPPED flag
# The flag sits between the clear's registers and the read data register, and ORs the five groups
# next to it. A write to STATUS with bit 6 set clears it in the cycle after the write's perform
# cycle, and a drop seen in that cycle sets it again.
gate dropped flop [list ""] {} {{u_regs.select[2]$_DFF_P_} {u_regs.ahb_rdata[6]$_SDFFE_PP0P_} strip_seen builder_seen quad_seen}
gate seen_hit_strip nand2 [list [list - [new hit_seen]] [list - [new strip_seen]]] {} {dropped dropped}
gate seen_builder_quad nand2 [list [list - [new builder_seen]] [list - [new quad_seen]]] {} {dropped dropped}
gate seen_none_low nor2 [list [list + [new seen_hit_strip]] [list + [new seen_builder_quad]]] {} {dropped}
gate seen_any nand2 [list [list - [new seen_none_low]] [list - [new cand_seen]]] {} {dropped}
gate clear_write nand2 [list [list + {net _033480_}] [list + [reg {u_regs.wdata[6]$_DFFE_PP_}]]] {} {dropped}
gate clear nor2 [list [list - [new clear_write]] [list - [reg {u_regs.select[2]$_DFF_P_}]]] {} {dropped}
gate dropped_kept nor2 [list [list - [new dropped]] [list + [new clear]]]
gate dropped_none nor2 [list [list + [new seen_any]] [list + [new dropped_kept]]] {} {dropped}
gate dropped_d nor2 [list [list - [new dropped_none]] [list - $core_reset]] {} {dropped}
hookup dropped D [list + [new dropped_d]]

# STATUS[6] and REVISION into the AHB read data
# Bits 0 and 6 take over one input of the read data register's load gate, whose old driver is
# left without a load. Bit 8 drives the inverter ahead of that input instead, whose output net
# runs on M6 and stays. REVISION decodes the held address 0x012 from the 1.0 decode of 0000_01xxxx.
gate status_dropped aoi22 [list [list - {inv _032978_}] [list - [reg {u_regs.select[2]$_DFF_P_}]] \
  [list - {inv _032978_}] [list - [new dropped]]] {{_090506_ B2}}
gate revision_high nand2 [list [list + {net _021041_}] [list + {net _020437_}]]
gate revision_low nand2 [list [list - [reg {u_regs.address[3]$_DFFE_PP_}]] [list - [reg {u_regs.address[2]$_DFFE_PP_}]]]
gate revision_upper nor2 [list [list + [new revision_high]] [list + [new revision_low]]]
gate revision_none nand2 [list [list + [new revision_upper]] [list - [reg {u_regs.address[0]$_DFFE_PP_}]]]
gate read0_inverted inv [list [list + {net _032940_}]]
gate read0 nand2 [list [list - [new read0_inverted]] [list - [new revision_none]]] {{_090469_ B2}}
gate read8 nand2 [list [list - {inv _032986_}] [list - [new revision_none]]]
gate read8_inverted inv [list [list + [new read8]]] {{_090513_ A}}

# IDCODE version 2
# Capture-DR with any instruction but BIST_STATUS loads bit 28 low and bit 29 high now.
gate idcode_capture nor2 [list [list - {inv _032582_}] [list + {net _032585_}]]
gate idcode_capture_inverted nand2 [list [list + {net _032583_}] [list - {inv _032584_}]]
gate idcode_bit28 nor2 [list [list - {inv _049992_}] [list + [new idcode_capture]]] {{u_tap.dr_shift[28]$_DFFE_PN0P_ D}}
gate idcode_bit29 nand2 [list [list - {inv _049994_}] [list - [new idcode_capture_inverted]]] {{u_tap.dr_shift[29]$_DFFE_PN0P_ D}}
