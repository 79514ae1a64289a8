# MAC stalls of RETRY_LIMIT + 1 timeout periods at RETRY_TIMEOUT 4 visits (2,048 cycles) and
# retry limit 3, with the bank's credits free. Scheduler mode grants a QP whenever its window
# allows, so a timeout would bring a resend at once.
C 1 4 3
# QP 41's packet leaves before the stall and goes unanswered: it times out once.
S 41 1
P 1
W 20
# QP 40, window 1: its packet waits behind the stall and no timeout counts.
M 1
A 40 1
W 10240
N 1 0 0
R 40
Q
V 0 1 1 0
U 0
R 41
Q
V 0 0 1 0
U 1
# Released and acknowledged, QP 40 sends on.
M 0
W 40
E 0 40 0
P 3
A 40 0
E 0 40 1
Q
R 40
Q
V 2 0 0 0
U 0
E 0 41 0
Q
N 1 0 0
# Window 2: both packets of QP 44 wait through the stall, leave, are acknowledged, and the QP
# sends on.
C 2 4 3
M 1
A 44 1
W 10240
N 1 0 0
R 44
Q
V 0 2 2 0
M 0
W 40
E 0 44 1
P 7
A 44 0
Q
E 0 44 3
Q
R 44
Q
V 4 0 0 0
U 0
N 1 0 0
# QP 40 again, its packets leaving and going unanswered: stopped at the third timeout.
C 1 4 3
A 40 1
T 2
T 3
T 4
A 40 0
Q
R 40
Q
V 2 0 1 1
N 4 1 0
