# ============================================================================
# drop_clear_gates.txt: release 1.3 change on spare gates
# ============================================================================
#
# anchor NAME = EXPRESSION
#     an existing net, found by its function; {name} is a register of the
#     RTL or a port, and ~, & and | combine them. ~NAME is the net of the
#     complement.
# gate NAME CELL INPUTS... [group=KEY] [place=loads]
#     a spare gate; an input is an anchor, a gate, "tie" (the tie-low net of
#     the gate's group), old:REGISTER (the net now on the register's D pin),
#     bufin:REGISTER or invin:REGISTER (the input of the buffer or inverter
#     that now drives that pin), or chainin:REGISTER (the input of the chain
#     of buffers that drives it).
#     Gates with one group key take one spare group. A gate goes nearest
#     the centre of its inputs and loads, of its fixed loads alone with
#     place=loads, or of its inputs alone with place=inputs, which keeps
#     new long wires off loaded existing nets. Gates take spares in the order written, so those on
#     paths with the least slack come first.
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

# Revision bits. Each bit takes the place of the buffer or inverter that
# drove its read-data pin, from a spare beside the register, so that the
# read path gains no stage.
gate revision_11       NAND2 invin:u_axi_regs.s_axi_rdata[11] revision_11_term_n place=loads
gate revision_9        NAND2 invin:u_axi_regs.s_axi_rdata[9] revision_9_term_n place=loads
gate revision_8        XOR2  chainin:u_axi_regs.s_axi_rdata[8] revision_8_term place=loads
gate revision_10       NAND2 invin:u_axi_regs.s_axi_rdata[10] revision_10_term_n place=loads
data u_axi_regs.s_axi_rdata[8] revision_8
data u_axi_regs.s_axi_rdata[9] revision_9
data u_axi_regs.s_axi_rdata[10] revision_10
data u_axi_regs.s_axi_rdata[11] revision_11

# Local resets of the counters, taken low by the core reset or the clear
gate seed_reset_n      NOR2  ~core_resetn seed_clear                group=seed_reset place=loads
gate seed_reset        INV   seed_reset_n                           group=seed_reset place=loads
move u_seed_sched.u_drop_counter. core_resetn seed_reset_n
move u_seed_sched.u_drop_counter. ~core_resetn seed_reset

gate own_reset_n       NOR2  ~core_resetn own_clear                 group=own_reset place=loads
gate own_reset         INV   own_reset_n                            group=own_reset place=loads
move u_stub_ingest.u_writer.u_drop_counter. core_resetn own_reset_n
move u_stub_ingest.u_writer.u_drop_counter. ~core_resetn own_reset

gate nbr_reset_n       NOR2  ~core_resetn nbr_clear                 group=nbr_reset place=loads
gate nbr_reset         INV   nbr_reset_n                            group=nbr_reset place=loads
move u_xchg_rx.u_writer.u_drop_counter. core_resetn nbr_reset_n
move u_xchg_rx.u_writer.u_drop_counter. ~core_resetn nbr_reset

# Clear decode, high for the axi_clk cycle of a drop counter write. The
# state and address bit 2 are decoded by their registers at the west edge,
# the register space and address bits 3 and 4 by theirs further north, and
# the two halves meet on the way to the counters.
gate write_execute     NOR2  ~execute ~write place=inputs
gate low_write_n       NAND2 write_execute ~a2 place=inputs
gate own_write_n       NAND2 write_execute a2 place=inputs
gate space_low         NOR2  ~register_space a4 place=inputs
gate space_high        NOR2  ~register_space ~a4 place=inputs
gate low_select_n      NAND2 space_low a3 place=inputs
gate nbr_select_n      NAND2 space_high ~a3 place=inputs
gate seed_clear        NOR2  low_write_n low_select_n
gate own_clear         NOR2  own_write_n low_select_n
gate nbr_clear         NOR2  low_write_n nbr_select_n

# STATUS select
gate status_high       NOR2  a4 a3 place=inputs
gate status_low        NOR2  ~register_read ~a2 place=inputs
gate status_n          NAND2 status_high status_low
gate status            INV   status_n

# Revision values. A value input reads 0 on its gate's tie net and 1 on the
# inverter of that net in the same group, so one wire sets a bit.
gate revision_8_value  INV   tie                                    group=revision_8
gate revision_8_term_n NAND2 status revision_8_value                group=revision_8
gate revision_8_term   INV   revision_8_term_n                      group=revision_8
gate revision_9_term_n NAND2 status tie
gate revision_10_term_n NAND2 status tie
gate revision_11_term_n NAND2 status tie

# Write response: OKAY for a drop counter
gate low_clear_n       NOR2  seed_clear own_clear
gate response_n        NAND2 old:u_axi_regs.s_axi_bresp[1] low_clear_n
gate response          NOR2  response_n nbr_clear
data u_axi_regs.s_axi_bresp[1] response
