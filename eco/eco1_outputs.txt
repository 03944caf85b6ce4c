# outputs whose function changes in revision 2, mended at the output of the frozen logic
# find: a net of the frozen netlist with this function of registers, proved over every input value
# gate: a new cell, its inputs named by find, gate or register; old is the output's frozen net
find    read       u_ahb_regs.data_phase & ~u_ahb_regs.data_write
find    word_id    u_ahb_regs.data_word == 0x000
find    word_lost  u_ahb_regs.data_word == 0x007

gate    id_read    sg13g2_and2_1   A=read B=word_id
gate    lost_read  sg13g2_and2_1   A=read B=word_lost

output  ahb_hrdata[0]   sg13g2_nor2b_1  A=id_read B_N=old
output  ahb_hrdata[1]   sg13g2_or2_1    A=old B=id_read
output  ahb_hrdata[16]  sg13g2_a21o_1   A1=lost_read A2=u_ahb_regs.lost_lanes[0] B1=old
output  ahb_hrdata[17]  sg13g2_a21o_1   A1=lost_read A2=u_ahb_regs.lost_lanes[1] B1=old
output  ahb_hrdata[18]  sg13g2_a21o_1   A1=lost_read A2=u_ahb_regs.lost_lanes[2] B1=old
output  ahb_hrdata[19]  sg13g2_a21o_1   A1=lost_read A2=u_ahb_regs.lost_lanes[3] B1=old
