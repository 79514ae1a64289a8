# Retry limit 3 at RETRY_TIMEOUT 4 visits. QP 7 resends after each timeout and is stopped at
# the third; QPs 11 and 15 take the count back with an ACK and with NAKs.
C 64 4 3
# QP 11: a NAK of the unacked PSN keeps the count, an ACK clears it
S 11 1
T 1
R 11
Q
V 0 0 1 0
U 1
S 11 1
P 2
E 1 11 0
Q
R 11
Q
V 0 0 1 0
U 1
S 11 1
P 3
E 0 11 0
Q
R 11
Q
V 1 0 0 0
U 0
# QP 15: a NAK that acknowledges PSN 0 clears the count
S 15 3
P 6
T 2
R 15
Q
V 0 0 3 0
U 1
S 15 1
P 7
E 1 15 1
Q
R 15
Q
V 1 0 2 0
U 0
E 0 15 2
Q
R 15
Q
V 3 0 0 0
N 2 0 0
# QP 7: three timeouts in a row, each after a resend that goes unanswered
S 7 2
P 9
T 3
R 7
Q
V 0 0 2 0
U 1
S 7 1
P 10
T 4
R 7
Q
V 0 0 2 0
U 2
S 7 1
P 11
T 5
R 7
Q
V 0 0 2 1
U 2
N 5 1 0
# Stopped QP 7: a send granted before the stop still leaves, and the sweep leaves the word alone
S 7 1
P 12
W 8192
R 7
Q
V 0 1 2 1
U 2
N 5 1 0
# ACKs and NAKs still update a stopped QP
E 1 7 0
Q
R 7
Q
V 0 0 2 1
U 2
E 0 7 0
Q
R 7
Q
V 1 0 1 1
U 0
N 5 1 0
