# Plane address error fix, as gates for the spare cells
#
# The gates read the response's address and error bit, both inverted, where the configuration unit's ring of
# responses takes them, and drive the new error bit, inverted:
#
#   fixed_inverted = error_inverted & (address[15] | plane_hit)
#
# where address = ~address_inverted and plane_hit is the plane map of the fix's RTL patch at DEST_ENTRIES 256:
# local address below 0x100, 0x600 to 0x604, 0x610 to 0x613, 0x620 to 0x623, or 0x800 to 0xBFF. With b the
# inverted address bits, address[15] | plane_hit is
#
#   ~b15 | b10 & (~b11 | b9 b8) | ~b10 ~b9 b11 b8 b7 b6 b3 (b2 (b5 | b4) | b5 b4 b1 b0)
#
# The ring takes the bit inverted, and the output register's bypass takes it from the inverter's input, so the
# gate named true gives the fixed bit to the bypass as well.
#
# The terms are balanced to five gate levels and to the cells of three clusters. Each line gives the gate, its
# function and its inputs in pin order; b<N> is address_inverted[N], error is error_inverted, the gate named
# fixed drives fixed_inverted, and the gate named true drives its complement. Functions: inv, and, or, nand,
# nor, ao21 (in0 & in1 | in2) and oa21 ((in0 | in1) & in2).
i15   inv   b15
i11   inv   b11
i9    inv   b9
i8    inv   b8
k1    nor   b10 b9
k2    and   b11 b8
k3    and   b7 b6
u     or    b5 b4
w1    and   b5 b4
w2    and   b1 b0
m98   nor   i9 i8
w     and   w1 w2
x1    nand  k1 k2
x2    nand  k3 b3
n2    or    i11 m98
t     ao21  b2 u w
h     nor   x1 x2
o1    ao21  b10 n2 i15
ht    and   h t
fixed oa21  o1 ht error
true  inv   fixed
