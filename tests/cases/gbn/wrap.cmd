# PSN wrap at 2^24 on QP 9: unacked PSN 0xFFFFFD loaded by backdoor
B 9 fffffd0000000000
S 9 6
Q
R 9
Q
V 16777213 6 6 0
E 0 9 0
Q
R 9
Q
V 1 2 2 0
E 1 9 2
Q
R 9
Q
V 2 0 1 0
E 0 9 16777215
Q
R 9
Q
V 2 0 1 0
N 0 0 1
