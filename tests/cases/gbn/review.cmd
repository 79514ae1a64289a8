# Second review: window 16, PSNs 100 to 115 arrive but every ACK is lost. After the
# timeout PSN 100 is resent and the responder answers the duplicate with its newest PSN, 115.
C 16 4 7
B 20 0000640000000000
S 20 16
P 16
T 1
S 20 1
P 17
E 0 20 115
Q
R 20
Q
V 116 0 0 0
W 6000
N 1 0 0
