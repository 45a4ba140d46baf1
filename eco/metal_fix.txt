# Plane address error fix, as gates for the spare cells
#
# The fix's RTL reads the plane address that the register cfg_addr sent to the planes, which holds through the
# access, so the gates decode it one cycle early, off the response's path. They read it inverted, at the
# register's output, and drive the response's error bit in both polarities:
#
#   true  = error_true | b15 & ~plane_hit          (the output register's bypass)
#   fixed = error_inverted & (~b15 | plane_hit)    (the ring of responses, which holds the bit inverted)
#
# where b15 is the response's address bit 15 inverted, so that b15 marks a plane address, and plane_hit is the
# plane map of the fix's RTL patch at DEST_ENTRIES 256: local address below 0x100, 0x600 to 0x604, 0x610 to
# 0x613, 0x620 to 0x623, or 0x800 to 0xBFF. With p the inverted plane address bits, plane_hit is
#
#   p10 & (~p11 | p9 p8) | ~p10 ~p9 p11 p8 p7 p6 p3 (p2 (p5 | p4) | p5 p4 p1 p0)
#
# The error bit joins at the last gate of each polarity, so that the fix adds one gate to the response's path.
# Each line gives the gate, its function and its inputs in pin order; p<N> is the register's inverted output N,
# b15 the response's address bit 15 inverted, etrue the error bit and error its inverse, which the ring took.
# The gate named true drives the bypass, and the gate named fixed drives the ring. Functions: inv, and, or, nand,
# nor, ao21 (in0 & in1 | in2) and oa21 ((in0 | in1) & in2). The low term is written
# (p5 | p4) & (p2 | p5 p4 p1 p0), which equals it.
i11   inv   p11
m98   and   p9 p8
q1    oa21  i11 m98 p10
k1    nor   p10 p9
k2    and   p11 p8
k3    and   p7 p6
x1    nand  k1 k2
x2    nand  k3 p3
h     nor   x1 x2
w1    and   p5 p4
w2    and   p1 p0
y     ao21  w1 w2 p2
t     oa21  p5 p4 y
hit   ao21  h t q1
nhit  inv   hit
true  ao21  b15 nhit etrue
i15   inv   b15
fixed oa21  i15 hit error
