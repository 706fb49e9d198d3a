seed,window,column,row
default,0,18,1
default,1,16,0
default,2,10,3
default,3,3,15
default,4,10,15
default,5,3,16
default,6,11,10
default,7,13,9
default,8,3,12
default,9,13,13
default,10,10,16
default,11,14,13
default,12,13,8
default,13,19,1
default,14,3,7
default,15,19,11
default,16,16,1
default,17,14,7
default,18,3,17
default,19,10,9
default,20,14,9
default,21,11,1
default,22,14,8
default,23,19,9
default,24,9,14
default,25,20,11
default,26,14,1
default,27,13,1
default,28,9,5
default,29,21,0
default,30,1,2
default,31,12,14
default,32,19,12
default,33,20,9
default,34,13,4
default,35,14,18
default,36,14,6
default,37,7,0
default,38,2,12
default,39,10,14
default,40,13,15
default,41,9,8
default,42,8,1
default,43,24,0
default,44,26,4
default,45,23,0
default,46,10,13
default,47,19,7
default,48,9,0
default,49,3,6
default,50,2,9
default,51,9,2
default,52,20,2
default,53,2,4
default,54,20,6
default,55,19,4
default,56,19,18
default,57,1,11
default,58,27,4
default,59,22,0
default,60,11,3
default,61,19,15
default,62,25,10
default,63,0,11
default,64,11,4
default,65,25,3
default,66,14,16
default,67,4,15
default,68,9,18
default,69,27,7
default,70,25,2
default,71,1,15
default,72,11,6
default,73,1,16
default,74,19,14
default,75,14,5
default,76,18,11
default,77,10,18
default,78,27,5
default,79,26,16
default,80,6,1
default,81,18,17
default,82,19,6
default,83,1,9
default,84,25,6
default,85,2,5
default,86,12,10
default,87,14,11
default,88,25,17
default,89,0,10
default,90,8,14
default,91,3,0
default,92,2,6
default,93,3,4
default,94,11,12
default,95,18,5
default,96,18,13
default,97,18,6
default,98,8,13
default,99,1,17
default,100,8,4
default,101,21,7
default,102,0,1
default,103,26,0
default,104,18,7
default,105,14,7
default,106,12,11
default,107,14,18
default,108,8,12
default,109,5,5
default,110,28,0
1,0,18,1
1,1,17,0
1,2,16,0
1,3,18,0
1,4,3,13
1,5,14,14
1,6,9,15
1,7,2,3
1,8,10,15
1,9,11,0
1,10,13,10
1,11,17,1
1,12,11,14
1,13,12,0
1,14,9,16
1,15,2,2
1,16,8,0
1,17,19,17
1,18,3,7
1,19,14,7
1,20,11,1
1,21,3,3
1,22,19,9
1,23,9,14
1,24,11,5
1,25,14,1
1,26,13,1
1,27,9,5
1,28,13,5
1,29,19,12
1,30,9,1
1,31,20,0
1,32,11,9
1,33,14,6
1,34,20,17
1,35,9,13
1,36,10,14
1,37,14,17
1,38,19,3
1,39,2,14
1,40,20,12
1,41,8,1
1,42,4,10
1,43,4,1
1,44,2,0
1,45,2,11
1,46,1,3
1,47,5,0
1,48,9,0
1,49,15,0
1,50,9,2
1,51,14,3
1,52,25,1
1,53,26,9
1,54,20,7
1,55,2,4
1,56,4,0
1,57,26,14
1,58,19,18
1,59,14,2
1,60,20,13
1,61,11,3
1,62,25,12
1,63,18,18
1,64,9,11
1,65,25,3
1,66,14,16
1,67,25,11
1,68,25,2
1,69,19,14
1,70,11,17
1,71,18,11
1,72,7,1
1,73,2,16
1,74,3,9
1,75,4,17
1,76,4,16
1,77,27,5
1,78,26,16
1,79,26,13
1,80,18,17
1,81,25,15
1,82,1,6
1,83,2,7
1,84,18,9
1,85,0,12
1,86,8,9
1,87,25,6
1,88,28,4
1,89,1,13
1,90,4,2
1,91,26,15
1,92,25,17
1,93,8,5
1,94,18,8
1,95,4,13
1,96,8,14
1,97,18,15
1,98,27,15
1,99,0,15
1,100,4,5
1,101,0,8
1,102,18,13
1,103,21,12
1,104,26,17
1,105,13,12
1,106,21,7
1,107,0,1
1,108,14,9
1,109,14,8
1,110,18,15
2,0,18,1
2,1,16,0
2,2,3,13
2,3,10,15
2,4,10,5
2,5,13,10
2,6,11,14
2,7,12,0
2,8,9,16
2,9,13,14
2,10,13,13
2,11,10,8
2,12,14,13
2,13,12,1
2,14,13,8
2,15,19,1
2,16,19,17
2,17,3,7
2,18,16,1
2,19,14,7
2,20,3,17
2,21,14,9
2,22,19,9
2,23,10,2
2,24,3,10
2,25,27,11
2,26,10,0
2,27,11,5
2,28,13,1
2,29,13,18
2,30,21,0
2,31,9,10
2,32,1,2
2,33,12,14
2,34,2,10
2,35,19,8
2,36,9,4
2,37,2,12
2,38,27,14
2,39,20,12
2,40,27,12
2,41,6,0
2,42,26,4
2,43,23,0
2,44,10,13
2,45,19,7
2,46,2,11
2,47,1,3
2,48,13,3
2,49,26,6
2,50,2,9
2,51,14,3
2,52,10,11
2,53,20,2
2,54,26,9
2,55,3,1
2,56,4,0
2,57,19,18
2,58,10,7
2,59,20,5
2,60,20,13
2,61,1,1
2,62,13,11
2,63,22,0
2,64,11,3
2,65,14,0
2,66,27,13
2,67,0,11
2,68,11,4
2,69,27,6
2,70,9,11
2,71,20,18
2,72,14,15
2,73,1,15
2,74,13,16
2,75,25,14
2,76,7,1
2,77,8,15
2,78,10,6
2,79,22,1
2,80,11,18
2,81,3,9
2,82,26,5
2,83,26,12
2,84,1,0
2,85,23,1
2,86,27,3
2,87,4,11
2,88,9,7
2,89,25,16
2,90,0,12
2,91,2,5
2,92,0,5
2,93,18,16
2,94,28,12
2,95,8,17
2,96,5,1
2,97,4,5
2,98,11,7
2,99,4,9
2,100,21,8
2,101,20,4
2,102,21,15
2,103,21,9
2,104,12,2
2,105,28,10
2,106,18,17
2,107,14,7
2,108,4,7
2,109,25,12
2,110,21,3
3,0,18,0
3,1,13,7
3,2,3,13
3,3,10,3
3,4,20,10
3,5,10,15
3,6,10,5
3,7,3,16
3,8,13,6
3,9,11,10
3,10,11,14
3,11,3,12
3,12,12,0
3,13,13,14
3,14,2,2
3,15,8,0
3,16,19,1
3,17,14,7
3,18,14,9
3,19,11,1
3,20,3,3
3,21,19,9
3,22,3,10
3,23,27,11
3,24,10,0
3,25,13,18
3,26,21,0
3,27,9,10
3,28,12,14
3,29,2,1
3,30,11,9
3,31,10,17
3,32,20,17
3,33,15,1
3,34,14,17
3,35,19,3
3,36,9,8
3,37,2,14
3,38,27,14
3,39,24,0
3,40,13,2
3,41,26,4
3,42,1,3
3,43,14,3
3,44,20,2
3,45,25,1
3,46,3,1
3,47,19,13
3,48,1,7
3,49,20,6
3,50,26,14
3,51,14,12
3,52,1,1
3,53,22,0
3,54,25,12
3,55,3,11
3,56,14,0
3,57,18,18
3,58,14,16
3,59,4,15
3,60,20,14
3,61,9,18
3,62,10,12
3,63,27,7
3,64,13,0
3,65,25,9
3,66,13,16
3,67,1,5
3,68,1,16
3,69,11,2
3,70,19,0
3,71,2,16
3,72,26,5
3,73,9,6
3,74,26,12
3,75,1,0
3,76,26,16
3,77,27,3
3,78,11,13
3,79,9,7
3,80,0,12
3,81,28,11
3,82,2,5
3,83,1,13
3,84,25,17
3,85,18,16
3,86,4,13
3,87,0,10
3,88,8,8
3,89,4,14
3,90,18,4
3,91,27,15
3,92,28,13
3,93,11,7
3,94,8,16
3,95,4,9
3,96,21,7
3,97,0,1
3,98,21,16
3,99,12,2
3,100,14,17
3,101,14,16
3,102,14,8
3,103,14,8
3,104,14,13
3,105,4,3
3,106,4,15
3,107,5,10
3,108,25,13
3,109,21,5
3,110,28,16
4,0,18,1
4,1,16,0
4,2,13,7
4,3,3,13
4,4,9,15
4,5,2,3
4,6,3,15
4,7,11,0
4,8,3,16
4,9,13,6
4,10,17,1
4,11,2,13
4,12,9,16
4,13,13,14
4,14,14,13
4,15,20,1
4,16,2,2
4,17,12,1
4,18,13,8
4,19,3,7
4,20,16,1
4,21,3,17
4,22,9,5
4,23,13,18
4,24,21,0
4,25,12,14
4,26,20,0
4,27,20,9
4,28,2,10
4,29,13,4
4,30,14,18
4,31,19,8
4,32,27,14
4,33,27,12
4,34,21,1
4,35,3,14
4,36,23,0
4,37,2,11
4,38,1,3
4,39,5,0
4,40,13,3
4,41,26,6
4,42,3,6
4,43,20,2
4,44,2,4
4,45,26,14
4,46,19,18
4,47,14,2
4,48,14,4
4,49,1,11
4,50,1,4
4,51,20,16
4,52,20,13
4,53,1,8
4,54,1,1
4,55,13,11
4,56,27,4
4,57,22,0
4,58,11,3
4,59,25,12
4,60,3,5
4,61,18,18
4,62,18,10
4,63,14,16
4,64,4,15
4,65,27,7
4,66,25,2
4,67,1,15
4,68,25,9
4,69,25,14
4,70,25,4
4,71,14,5
4,72,18,11
4,73,7,1
4,74,2,16
4,75,28,7
4,76,26,16
4,77,1,6
4,78,12,5
4,79,1,9
4,80,2,7
4,81,0,12
4,82,27,10
4,83,0,5
4,84,8,2
4,85,8,5
4,86,18,16
4,87,18,8
4,88,27,1
4,89,25,7
4,90,4,14
4,91,5,1
4,92,4,18
4,93,27,9
4,94,28,2
4,95,21,3
4,96,1,17
4,97,4,9
4,98,8,11
4,99,21,7
4,100,21,18
4,101,0,4
4,102,21,17
4,103,26,0
4,104,12,9
4,105,14,9
4,106,18,9
4,107,18,14
4,108,6,14
4,109,8,7
4,110,5,10
