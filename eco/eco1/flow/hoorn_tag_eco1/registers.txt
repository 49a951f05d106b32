# Registers whose next state in the synthesized netlist eco/eco1_rtl.patch
# changes. The bridge's state register is one-hot after synthesis: bit 1 is
# IDLE, bit 4 RESPOND and bit 5 ERROR1. IDLE's transitions are unchanged, but
# its logic in the new netlist differs for codes that are not one-hot, which
# equivalence compares too.
u_bridge.state[1]_reg
u_bridge.state[4]_reg
u_bridge.state[5]_reg
u_bridge.resp_q_reg
u_bridge.error_q_reg
ahb_hrdata[0]_reg
ahb_hrdata[1]_reg
ahb_hrdata[2]_reg
ahb_hrdata[3]_reg
ahb_hrdata[4]_reg
ahb_hrdata[5]_reg
ahb_hrdata[6]_reg
ahb_hrdata[7]_reg
ahb_hrdata[8]_reg
ahb_hrdata[9]_reg
ahb_hrdata[10]_reg
ahb_hrdata[11]_reg
ahb_hrdata[12]_reg
ahb_hrdata[13]_reg
ahb_hrdata[14]_reg
ahb_hrdata[15]_reg
ahb_hrdata[16]_reg
ahb_hrdata[17]_reg
ahb_hrdata[18]_reg
ahb_hrdata[19]_reg
ahb_hrdata[20]_reg
ahb_hrdata[21]_reg
ahb_hrdata[22]_reg
ahb_hrdata[23]_reg
ahb_hrdata[24]_reg
ahb_hrdata[25]_reg
ahb_hrdata[26]_reg
ahb_hrdata[27]_reg
ahb_hrdata[28]_reg
ahb_hrdata[29]_reg
ahb_hrdata[30]_reg
ahb_hrdata[31]_reg
