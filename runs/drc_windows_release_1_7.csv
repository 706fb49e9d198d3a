seed,window,column,row
default,0,8,0
default,1,10,13
default,2,2,8
default,3,2,9
default,4,2,5
default,5,1,1
default,6,2,6
default,7,16,0
default,8,10,9
default,9,3,15
default,10,9,0
default,11,19,15
default,12,10,14
default,13,10,3
default,14,14,7
default,15,1,2
default,16,7,0
default,17,19,1
default,18,1,9
default,19,11,1
default,20,8,1
default,21,20,6
default,22,13,1
default,23,19,9
default,24,9,2
default,25,10,15
default,26,9,18
default,27,19,11
default,28,14,1
default,29,23,0
default,30,2,4
default,31,16,1
default,32,14,6
default,33,9,14
default,34,27,7
default,35,11,10
default,36,20,2
default,37,0,1
default,38,20,11
default,39,13,8
default,40,25,10
default,41,26,1
default,42,19,14
default,43,9,5
default,44,13,13
default,45,13,4
default,46,9,8
default,47,19,4
default,48,26,4
default,49,27,16
default,50,14,13
default,51,14,8
default,52,26,17
default,53,10,18
default,54,25,2
default,55,11,15
default,56,6,1
default,57,13,15
default,58,27,4
default,59,3,6
default,60,27,5
default,61,24,0
default,62,14,11
default,63,3,17
default,64,12,10
default,65,14,9
default,66,14,18
default,67,14,16
default,68,1,11
default,69,0,10
default,70,14,5
default,71,18,11
default,72,3,4
default,73,11,4
default,74,3,0
default,75,0,11
default,76,1,15
default,77,26,16
default,78,19,6
default,79,8,14
default,80,4,4
default,81,19,18
default,82,11,6
default,83,22,0
default,84,12,14
default,85,28,1
default,86,25,6
default,87,2,12
default,88,19,7
default,89,8,13
default,90,26,0
default,91,25,3
default,92,1,16
default,93,8,6
default,94,1,17
default,95,25,17
default,96,18,13
default,97,8,4
default,98,21,5
default,99,1,18
default,100,18,17
default,101,21,7
default,102,11,12
default,103,18,6
default,104,28,0
default,105,12,11
default,106,14,7
default,107,18,7
default,108,5,5
default,109,8,12
default,110,14,18
1,0,8,0
1,1,17,0
1,2,2,5
1,3,2,7
1,4,16,0
1,5,19,10
1,6,3,13
1,7,10,9
1,8,9,0
1,9,10,14
1,10,15,0
1,11,20,7
1,12,14,7
1,13,1,6
1,14,1,9
1,15,11,1
1,16,8,1
1,17,11,14
1,18,13,10
1,19,13,1
1,20,3,9
1,21,19,9
1,22,9,2
1,23,10,15
1,24,4,1
1,25,14,1
1,26,18,1
1,27,2,2
1,28,13,5
1,29,9,15
1,30,5,0
1,31,9,1
1,32,2,18
1,33,17,1
1,34,2,4
1,35,25,1
1,36,2,14
1,37,14,6
1,38,27,13
1,39,9,14
1,40,0,1
1,41,12,0
1,42,14,3
1,43,19,17
1,44,26,9
1,45,20,0
1,46,9,13
1,47,26,1
1,48,19,14
1,49,9,5
1,50,14,2
1,51,19,0
1,52,4,0
1,53,20,12
1,54,19,12
1,55,1,13
1,56,25,11
1,57,4,5
1,58,26,17
1,59,2,3
1,60,25,12
1,61,20,13
1,62,26,14
1,63,2,11
1,64,14,14
1,65,13,12
1,66,7,1
1,67,25,2
1,68,27,5
1,69,19,3
1,70,27,15
1,71,26,13
1,72,25,15
1,73,14,16
1,74,26,15
1,75,18,11
1,76,8,5
1,77,26,16
1,78,8,14
1,79,19,18
1,80,0,12
1,81,2,16
1,82,11,9
1,83,4,10
1,84,18,9
1,85,18,8
1,86,9,11
1,87,25,6
1,88,1,3
1,89,28,4
1,90,11,16
1,91,4,2
1,92,0,15
1,93,28,10
1,94,25,3
1,95,4,13
1,96,25,17
1,97,11,17
1,98,18,13
1,99,4,16
1,100,18,15
1,101,0,8
1,102,4,17
1,103,1,18
1,104,18,17
1,105,21,7
1,106,21,12
1,107,21,17
1,108,8,3
1,109,14,7
1,110,14,8
2,0,10,13
2,1,2,8
2,2,2,9
2,3,2,5
2,4,1,1
2,5,9,4
2,6,16,0
2,7,3,13
2,8,10,5
2,9,14,7
2,10,1,0
2,11,1,2
2,12,19,1
2,13,10,8
2,14,10,6
2,15,1,9
2,16,13,10
2,17,20,8
2,18,10,0
2,19,13,1
2,20,3,9
2,21,10,11
2,22,19,9
2,23,13,14
2,24,6,0
2,25,14,0
2,26,10,15
2,27,13,0
2,28,23,0
2,29,13,11
2,30,2,18
2,31,12,1
2,32,16,1
2,33,13,16
2,34,3,10
2,35,20,5
2,36,27,13
2,37,9,10
2,38,20,2
2,39,13,3
2,40,12,0
2,41,14,3
2,42,19,17
2,43,26,9
2,44,21,0
2,45,27,3
2,46,27,14
2,47,4,0
2,48,20,12
2,49,27,12
2,50,4,8
2,51,26,4
2,52,27,9
2,53,14,13
2,54,4,5
2,55,2,10
2,56,20,13
2,57,2,11
2,58,7,1
2,59,11,15
2,60,1,14
2,61,26,18
2,62,19,8
2,63,14,11
2,64,26,6
2,65,3,17
2,66,10,2
2,67,25,14
2,68,4,9
2,69,14,9
2,70,5,1
2,71,20,18
2,72,27,6
2,73,9,7
2,74,11,18
2,75,0,11
2,76,1,15
2,77,22,1
2,78,23,1
2,79,27,11
2,80,28,12
2,81,4,4
2,82,19,18
2,83,0,12
2,84,26,5
2,85,4,11
2,86,0,17
2,87,9,11
2,88,12,14
2,89,3,7
2,90,14,15
2,91,0,5
2,92,19,7
2,93,28,17
2,94,20,4
2,95,28,10
2,96,11,3
2,97,10,7
2,98,8,15
2,99,11,7
2,100,25,16
2,101,21,18
2,102,21,15
2,103,21,8
2,104,8,17
2,105,21,9
2,106,12,2
2,107,14,7
2,108,4,7
2,109,4,11
2,110,21,3
