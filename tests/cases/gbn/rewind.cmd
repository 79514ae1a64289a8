# A timeout counts only after a send since the QP's last rewind, at RETRY_TIMEOUT 4 visits
# (2,048 cycles) and retry limit 3.
C 64 4 3
# QP 24 resends 1,600 cycles after its timeout. Its next timeout comes a full RETRY_TIMEOUT
# after the resend, checked at 1,500 and 2,100 cycles.
S 24 1
P 1
T 1
W 1600
S 24 1
P 2
W 1500
N 1 0 0
W 600
N 2 0 0
R 24
Q
V 0 0 1 0
U 2
E 0 24 0
Q
# QP 28: a NAK rewinds it, and with no resend ten timeout periods pass without a timeout.
S 28 2
P 4
E 1 28 1
Q
W 20480
N 2 0 0
R 28
Q
V 1 0 1 0
U 0
E 0 28 1
Q
R 28
Q
V 2 0 0 0
# QP 20 times out once and is not resent for ten timeout periods: no timeout, the count stays
# at 1 and the next timeout after a resend steps it to 2.
S 20 2
P 6
T 3
W 20480
N 3 0 0
R 20
Q
V 0 0 2 0
U 1
S 20 1
P 7
T 4
R 20
Q
V 0 0 2 0
U 2
E 0 20 1
Q
R 20
Q
V 2 0 0 0
U 0
N 4 0 0
