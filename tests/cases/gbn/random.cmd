# Random sends, ACKs, NAKs and QP state reads on a few QPs with short timeouts
C 4 2 3
X 30000 4 70
C 8 3 5
X 30000 8 50
C 2 1 1
X 10000 2 90
