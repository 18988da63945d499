# ============================================================================
# drop_clear_gates.txt: release 1.3 change on spare gates
# ============================================================================
#
# anchor NAME = EXPRESSION
#     an existing net, found by its function; {name} is a register of the
#     RTL or a port, and ~, & and | combine them. ~NAME is the net of the
#     complement.
# gate NAME CELL INPUTS... [group=KEY]
#     a spare gate; an input is an anchor, a gate, "tie" (the tie-low net of
#     the gate's group) or old:REGISTER (the net now on the register's D pin).
#     Gates with one group key take one spare group.
# data REGISTER GATE
#     the register's D pin moves to the gate's output.
# move CELLS ANCHOR GATE
#     every input pin of the cells (a name prefix) on a net of the anchor's
#     function moves to the gate's output.

# Slave state and address
anchor execute     = ~{u_axi_regs.state[2]} & {u_axi_regs.state[1]} & ~{u_axi_regs.state[0]}
anchor wait_ack    = ~{u_axi_regs.state[2]} & {u_axi_regs.state[1]} & {u_axi_regs.state[0]}
anchor write       = {u_axi_regs.access_write}
anchor a2          = {u_axi_regs.access_address[2]}
anchor a3          = {u_axi_regs.access_address[3]}
anchor a4          = {u_axi_regs.access_address[4]}
anchor register_space = ~{u_axi_regs.access_address[5]} & ~{u_axi_regs.access_address[6]} & ~{u_axi_regs.access_address[7]} & ~{u_axi_regs.access_address[8]} & ~{u_axi_regs.access_address[9]} & ~{u_axi_regs.access_address[10]} & ~{u_axi_regs.access_address[11]} & ~{u_axi_regs.access_address[12]} & ~{u_axi_regs.access_address[13]} & ~{u_axi_regs.access_address[14]} & ~{u_axi_regs.access_address[15]}
anchor register_read = register_space & ~wait_ack & {axi_rst_n}
anchor a4_only     = a4 & ~a3 & ~a2
anchor core_resetn = {core_resetn}

# Clear decode, high for the axi_clk cycle of a drop counter write; the
# register space, the slowest term, enters last
gate write_execute_n   NAND2 execute write
gate space_low         NOR2  ~register_space a4
gate seed_select_n     NAND2 a3 ~a2
gate own_select_n      NAND2 a3 a2
gate seed_write        NOR2  write_execute_n seed_select_n
gate own_write         NOR2  write_execute_n own_select_n
gate seed_clear_n      NAND2 seed_write space_low
gate own_clear_n       NAND2 own_write space_low
gate register_write    NOR2  write_execute_n ~register_space
gate nbr_clear_n       NAND2 register_write a4_only

# Write response: OKAY for a drop counter
gate low_clear         NAND2 seed_clear_n own_clear_n
gate response_n        NAND2 old:u_axi_regs.s_axi_bresp[1] nbr_clear_n
gate response          NOR2  low_clear response_n
data u_axi_regs.s_axi_bresp[1] response

# STATUS select
gate status_high       NOR2  a4 a3
gate status_low        NOR2  ~register_read ~a2
gate status_n          NAND2 status_high status_low

# Revision bits; a value input on the tie net reads 1, on the inverter 0
gate revision_8_term   NOR2  status_n tie                           group=revision_8
gate revision_8        XOR2  old:u_axi_regs.s_axi_rdata[8] revision_8_term group=revision_8
gate revision_9_value  INV   tie                                    group=revision_9
gate revision_9_term   NOR2  status_n revision_9_value              group=revision_9
gate revision_9        XOR2  old:u_axi_regs.s_axi_rdata[9] revision_9_term group=revision_9
gate revision_10_value INV   tie                                    group=revision_10
gate revision_10_term  NOR2  status_n revision_10_value             group=revision_10
gate revision_10       XOR2  old:u_axi_regs.s_axi_rdata[10] revision_10_term group=revision_10
gate revision_11_value INV   tie                                    group=revision_11
gate revision_11_term  NOR2  status_n revision_11_value             group=revision_11
gate revision_11       XOR2  old:u_axi_regs.s_axi_rdata[11] revision_11_term group=revision_11
data u_axi_regs.s_axi_rdata[8] revision_8
data u_axi_regs.s_axi_rdata[9] revision_9
data u_axi_regs.s_axi_rdata[10] revision_10
data u_axi_regs.s_axi_rdata[11] revision_11

# Local resets of the counters, taken low by the core reset or the clear
gate seed_reset        NAND2 core_resetn seed_clear_n               group=seed_reset
gate seed_reset_n      INVX2 seed_reset                             group=seed_reset
move u_seed_sched.u_drop_counter. core_resetn seed_reset_n
move u_seed_sched.u_drop_counter. ~core_resetn seed_reset

gate own_reset         NAND2 core_resetn own_clear_n                group=own_reset
gate own_reset_n       INVX2 own_reset                              group=own_reset
move u_stub_ingest.u_writer.u_drop_counter. core_resetn own_reset_n
move u_stub_ingest.u_writer.u_drop_counter. ~core_resetn own_reset

gate nbr_reset         NAND2 core_resetn nbr_clear_n                group=nbr_reset
gate nbr_reset_n       INVX2 nbr_reset                              group=nbr_reset
move u_xchg_rx.u_writer.u_drop_counter. core_resetn nbr_reset_n
move u_xchg_rx.u_writer.u_drop_counter. ~core_resetn nbr_reset
