# Retry timeout, retry limit and stop on QP 7; an ACK clears the count on QP 11
C 64 2 3
S 11 1
T 1
E 0 11 0
Q
R 11
Q
V 1 0 0 0
S 7 2
T 4
R 7
Q
V 0 0 2 1
W 4000
N 4 1 0
E 1 7 0
Q
R 7
Q
V 0 0 2 1
N 4 1 0
