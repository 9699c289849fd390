# ==============================================================================
# revision3.change                 Revision 3 in spare cells of release 1.3
# ==============================================================================
# Read by scripts/metal_change.py. Register names are release 1.3's, and the
# functions are those of the RTL of revision 2 at the registers' outputs.

# ------------------------------------------------------------------------------
# Terms of the RTL
# ------------------------------------------------------------------------------
define  start         u_reg_bridge.compute_state_q[0] & ~u_reg_bridge.compute_state_q[1] & ~u_regs.done_q & ~u_regs.state_q[0] & ~u_regs.state_q[1] & ~u_regs.state_q[2]
define  high_zero     ~(u_reg_bridge.access_addr_q[15] | u_reg_bridge.access_addr_q[14] | u_reg_bridge.access_addr_q[13] | u_reg_bridge.access_addr_q[12] | u_reg_bridge.access_addr_q[11] | u_reg_bridge.access_addr_q[10] | u_reg_bridge.access_addr_q[9] | u_reg_bridge.access_addr_q[8] | u_reg_bridge.access_addr_q[7] | u_reg_bridge.access_addr_q[6])
define  in_base       high_zero & ~(u_reg_bridge.access_addr_q[5] & u_reg_bridge.access_addr_q[4] & u_reg_bridge.access_addr_q[3])
define  at_status     u_reg_bridge.access_addr_q[5] & ~u_reg_bridge.access_addr_q[4] & u_reg_bridge.access_addr_q[3] & u_reg_bridge.access_addr_q[2]

# Patterns: the upper address bits are mostly low, the lower ones mostly
# those of STATUS, and the access sequence mostly idle, so that the terms
# above are often true.
bias    u_reg_bridge.access_addr_q[15:6]     0.08
bias    u_reg_bridge.access_addr_q[5]        0.7
bias    u_reg_bridge.access_addr_q[4]        0.3
bias    u_reg_bridge.access_addr_q[3:2]      0.7
bias    u_regs.state_q[2:0]                  0.15
bias    u_regs.done_q                        0.2
bias    u_reg_bridge.compute_state_q[0]      0.8
bias    u_reg_bridge.compute_state_q[1]      0.2

# ------------------------------------------------------------------------------
# Signals that the gates read
# ------------------------------------------------------------------------------
# Each is found as a net of release 1.3 that carries exactly this function on
# every pattern, the one nearest to the gate that reads it.
signal  start_base_n    ~(start & in_base)
signal  status_addr_n   ~at_status
signal  high_pair_n     ~(u_reg_bridge.access_addr_q[5] & u_reg_bridge.access_addr_q[4])
signal  low_pair_zero   ~u_reg_bridge.access_addr_q[3] & ~u_reg_bridge.access_addr_q[2]
signal  status_write    start & in_base & at_status & u_reg_bridge.access_write_q
signal  wdata5          u_reg_bridge.access_wdata_q[5]
signal  held            u_hold.hold_q[1] | u_hold.realign_q
signal  compute_run_n   ~u_clk_rst.rst_q

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------
# gate  name              kind   pins (pin=net; =signal is a net of release 1.3)
gate    hold_seen         sdfh   CLK=@clk D=hold_seen_next QN=hold_seen_n
gate    hold_seen_true    inv    A=hold_seen_n Y=hold_seen
gate    hold_kept         aoi21  A1==status_write A2==wdata5 B=hold_seen_n Y=hold_kept
gate    hold_next_n       oai21  A1==held A2=hold_kept B==compute_run_n Y=hold_seen_next_n
gate    hold_next         inv    A=hold_seen_next_n Y=hold_seen_next
gate    status_read       nor2   A==start_base_n B==status_addr_n Y=status_read
gate    read_bit5         ao22   A1=status_read A2=hold_seen B1=^u_regs.rdata_q[5]/D B2=^u_regs.rdata_q[5]/D Y=read_bit5
gate    info_read_high    nor2   A==start_base_n B==high_pair_n Y=info_read_high
gate    read_bit8         ao22   A1=info_read_high A2==low_pair_zero B1=^u_regs.rdata_q[8]/D B2=^u_regs.rdata_q[8]/D Y=read_bit8

# ------------------------------------------------------------------------------
# Cuts
# ------------------------------------------------------------------------------
# cut   pin                   net that it joins
cut     u_regs.rdata_q[5]/D   read_bit5
cut     u_regs.rdata_q[8]/D   read_bit8
