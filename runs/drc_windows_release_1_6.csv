seed,window,column,row
default,0,13,15
default,1,9,6
default,2,14,18
default,3,13,8
default,4,13,9
default,5,19,18
default,6,1,1
default,7,11,1
default,8,9,5
default,9,2,12
default,10,13,1
default,11,26,17
default,12,2,9
default,13,16,0
default,14,9,1
default,15,2,8
default,16,14,1
default,17,14,16
default,18,14,8
default,19,1,2
default,20,27,16
default,21,8,1
default,22,26,16
default,23,19,1
default,24,14,9
default,25,1,9
default,26,3,7
default,27,16,1
default,28,19,9
default,29,9,14
default,30,13,13
default,31,9,11
default,32,19,11
default,33,10,3
default,34,19,14
default,35,19,15
default,36,2,5
default,37,9,0
default,38,27,7
default,39,10,15
default,40,1,11
default,41,13,4
default,42,10,14
default,43,3,6
default,44,0,1
default,45,3,15
default,46,20,11
default,47,3,17
default,48,9,8
default,49,18,17
default,50,10,13
default,51,22,0
default,52,19,6
default,53,7,0
default,54,3,4
default,55,11,10
default,56,10,18
default,57,14,11
default,58,0,7
default,59,25,2
default,60,14,7
default,61,8,4
default,62,20,6
default,63,25,3
default,64,3,0
default,65,27,4
default,66,19,7
default,67,27,5
default,68,25,10
default,69,19,4
default,70,8,14
default,71,11,6
default,72,25,6
default,73,0,10
default,74,2,4
default,75,18,11
default,76,11,7
default,77,24,0
default,78,8,6
default,79,20,2
default,80,2,6
default,81,14,13
default,82,25,17
default,83,1,16
default,84,4,4
default,85,26,0
default,86,9,18
default,87,6,1
default,88,11,12
default,89,12,14
default,90,11,4
default,91,9,2
default,92,14,6
default,93,0,11
default,94,28,1
default,95,1,17
default,96,18,5
default,97,18,6
default,98,12,10
default,99,1,15
default,100,28,0
default,101,8,13
default,102,1,18
default,103,21,7
default,104,14,14
default,105,12,11
default,106,14,7
default,107,18,7
default,108,14,18
default,109,5,5
default,110,23,18
1,0,13,15
1,1,13,16
1,2,19,18
1,3,11,1
1,4,19,17
1,5,9,5
1,6,13,1
1,7,26,17
1,8,16,0
1,9,17,0
1,10,9,1
1,11,2,11
1,12,14,1
1,13,14,17
1,14,20,17
1,15,14,16
1,16,15,0
1,17,12,0
1,18,18,1
1,19,8,1
1,20,26,16
1,21,2,7
1,22,2,2
1,23,1,12
1,24,9,15
1,25,27,10
1,26,3,7
1,27,9,16
1,28,17,1
1,29,11,14
1,30,19,9
1,31,9,14
1,32,2,14
1,33,2,18
1,34,9,11
1,35,19,0
1,36,4,1
1,37,9,13
1,38,19,14
1,39,25,1
1,40,18,18
1,41,9,0
1,42,13,10
1,43,10,15
1,44,10,14
1,45,19,3
1,46,0,1
1,47,19,12
1,48,8,0
1,49,18,17
1,50,19,6
1,51,20,13
1,52,3,4
1,53,13,5
1,54,4,0
1,55,26,13
1,56,25,12
1,57,25,2
1,58,26,14
1,59,27,15
1,60,20,12
1,61,25,3
1,62,14,14
1,63,7,1
1,64,2,16
1,65,20,7
1,66,27,5
1,67,0,12
1,68,8,5
1,69,8,14
1,70,25,6
1,71,5,0
1,72,0,8
1,73,14,2
1,74,2,3
1,75,26,15
1,76,2,4
1,77,18,11
1,78,4,10
1,79,4,5
1,80,25,17
1,81,28,4
1,82,26,9
1,83,1,3
1,84,1,13
1,85,25,11
1,86,1,6
1,87,13,12
1,88,25,15
1,89,20,0
1,90,18,8
1,91,9,2
1,92,18,9
1,93,28,10
1,94,11,17
1,95,18,15
1,96,3,9
1,97,0,15
1,98,4,2
1,99,21,17
1,100,28,0
1,101,11,9
1,102,4,17
1,103,4,13
1,104,21,12
1,105,18,13
1,106,21,7
1,107,14,14
1,108,14,7
1,109,18,15
1,110,14,8
2,0,13,16
2,1,9,7
2,2,13,8
2,3,19,18
2,4,1,1
2,5,19,17
2,6,2,12
2,7,13,1
2,8,2,9
2,9,16,0
2,10,10,11
2,11,9,10
2,12,10,6
2,13,13,14
2,14,6,0
2,15,2,11
2,16,10,7
2,17,1,2
2,18,13,18
2,19,12,0
2,20,20,18
2,21,19,1
2,22,12,1
2,23,13,3
2,24,14,9
2,25,1,9
2,26,3,7
2,27,9,16
2,28,3,10
2,29,14,15
2,30,16,1
2,31,14,0
2,32,19,8
2,33,2,18
2,34,9,11
2,35,26,18
2,36,3,1
2,37,2,10
2,38,13,11
2,39,2,5
2,40,27,18
2,41,3,13
2,42,21,0
2,43,10,15
2,44,9,4
2,45,1,0
2,46,27,6
2,47,28,17
2,48,3,17
2,49,10,2
2,50,10,13
2,51,22,0
2,52,20,13
2,53,27,13
2,54,27,11
2,55,10,0
2,56,14,11
2,57,4,0
2,58,27,3
2,59,26,4
2,60,14,7
2,61,20,4
2,62,26,6
2,63,20,12
2,64,26,12
2,65,7,1
2,66,19,7
2,67,0,12
2,68,25,14
2,69,27,12
2,70,20,5
2,71,11,7
2,72,26,5
2,73,11,18
2,74,20,2
2,75,4,5
2,76,11,15
2,77,26,9
2,78,4,4
2,79,27,9
2,80,0,17
2,81,0,5
2,82,4,8
2,83,12,14
2,84,4,11
2,85,22,1
2,86,28,10
2,87,25,16
2,88,0,11
2,89,5,1
2,90,3,9
2,91,8,15
2,92,21,9
2,93,28,18
2,94,14,3
2,95,28,12
2,96,4,9
2,97,11,3
2,98,1,15
2,99,23,1
2,100,8,17
2,101,21,18
2,102,21,15
2,103,21,8
2,104,14,15
2,105,12,2
2,106,18,17
2,107,14,7
2,108,4,7
2,109,4,11
2,110,21,3
3,0,13,16
3,1,9,7
3,2,9,6
3,3,27,17
3,4,1,1
3,5,11,1
3,6,9,10
3,7,2,8
3,8,13,14
3,9,14,17
3,10,20,17
3,11,14,16
3,12,2,1
3,13,13,18
3,14,12,0
3,15,20,18
3,16,10,17
3,17,26,16
3,18,2,2
3,19,1,12
3,20,14,9
3,21,18,0
3,22,13,0
3,23,3,12
3,24,11,14
3,25,14,0
3,26,13,2
3,27,19,9
3,28,2,14
3,29,13,7
3,30,26,18
3,31,19,0
3,32,3,1
3,33,3,11
3,34,25,1
3,35,2,5
3,36,18,18
3,37,3,13
3,38,10,12
3,39,27,7
3,40,1,7
3,41,20,14
3,42,10,15
3,43,19,13
3,44,20,10
3,45,15,1
3,46,1,0
3,47,28,17
3,48,19,3
3,49,0,1
3,50,9,8
3,51,11,2
3,52,27,11
3,53,11,10
3,54,10,0
3,55,26,13
3,56,25,12
3,57,27,3
3,58,26,14
3,59,14,7
3,60,3,16
3,61,27,15
3,62,20,6
3,63,26,12
3,64,27,1
3,65,2,16
3,66,0,12
3,67,11,13
3,68,3,3
3,69,0,10
3,70,14,12
3,71,11,7
3,72,26,5
3,73,24,0
3,74,20,2
3,75,25,17
3,76,1,3
3,77,1,13
3,78,1,16
3,79,4,14
3,80,26,0
3,81,12,14
3,82,18,16
3,83,28,13
3,84,4,15
3,85,0,18
3,86,28,18
3,87,14,3
3,88,28,11
3,89,25,9
3,90,4,9
3,91,28,16
3,92,18,4
3,93,28,0
3,94,8,16
3,95,1,5
3,96,11,9
3,97,4,13
3,98,21,16
3,99,8,8
3,100,21,7
3,101,14,17
3,102,14,16
3,103,12,2
3,104,14,13
3,105,14,8
3,106,14,8
3,107,4,3
3,108,5,10
3,109,4,15
3,110,21,5
