# ACK, stale ACK, NAK, stale NAK and a full window on QP 5
C 8 1758 7
S 5 8
Q
R 5
Q
V 0 8 8 0
E 0 5 3
Q
R 5
Q
V 4 4 4 0
E 0 5 2
E 0 5 20
E 1 5 6
Q
R 5
Q
V 6 0 2 0
S 5 3
Q
R 5
Q
V 6 3 3 0
E 1 5 12
E 0 5 8
Q
R 5
Q
V 9 0 0 0
N 0 0 3
