# Same-QP operations at issue distances 1 to 6: a send then an ACK, NAK or QP state read
C 64 1758 7
S 30 1
E 0 30 0
W 12
S 30 1
W 1
E 0 30 1
W 12
S 30 1
W 2
E 0 30 2
W 12
S 30 1
W 3
E 0 30 3
W 12
S 30 1
W 4
E 0 30 4
W 12
S 30 1
W 5
E 1 30 5
W 12
S 30 2
W 1
E 0 30 5
E 0 30 6
W 12
S 30 1
R 30
Q
