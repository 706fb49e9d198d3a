seed,window,column,row
default,0,13,6
default,1,9,14
default,2,2,4
default,3,9,13
default,4,10,14
default,5,9,17
default,6,9,2
default,7,9,18
default,8,13,13
default,9,14,6
default,10,19,15
default,11,19,11
default,12,20,9
default,13,19,9
default,14,10,13
default,15,10,18
default,16,9,5
default,17,26,5
default,18,10,3
default,19,3,6
default,20,26,1
default,21,13,1
default,22,10,15
default,23,9,1
default,24,13,11
default,25,19,12
default,26,0,10
default,27,26,6
default,28,10,9
default,29,19,1
default,30,10,16
default,31,27,15
default,32,14,13
default,33,26,4
default,34,20,2
default,35,16,0
default,36,11,1
default,37,7,0
default,38,14,5
default,39,13,15
default,40,14,7
default,41,9,11
default,42,14,11
default,43,14,1
default,44,20,6
default,45,22,0
default,46,9,6
default,47,20,11
default,48,19,7
default,49,11,10
default,50,27,7
default,51,27,4
default,52,25,10
default,53,13,4
default,54,25,6
default,55,13,8
default,56,26,16
default,57,27,5
default,58,2,12
default,59,1,2
default,60,3,4
default,61,1,11
default,62,19,18
default,63,1,9
default,64,14,18
default,65,14,8
default,66,3,0
default,67,8,13
default,68,24,0
default,69,19,14
default,70,11,12
default,71,11,6
default,72,2,5
default,73,11,3
default,74,1,15
default,75,18,11
default,76,14,16
default,77,26,17
default,78,8,14
default,79,1,16
default,80,11,7
default,81,19,6
default,82,6,1
default,83,26,0
default,84,9,8
default,85,2,6
default,86,19,4
default,87,8,6
default,88,27,16
default,89,14,9
default,90,1,17
default,91,25,2
default,92,3,15
default,93,3,17
default,94,18,13
default,95,25,17
default,96,11,4
default,97,18,5
default,98,25,3
default,99,0,1
default,100,0,11
default,101,12,10
default,102,18,17
default,103,12,14
default,104,18,6
default,105,21,7
default,106,8,4
default,107,12,11
default,108,28,0
default,109,14,7
default,110,14,18
1,0,3,9
1,1,20,16
1,2,2,3
1,3,9,14
1,4,19,10
1,5,2,4
1,6,9,13
1,7,10,14
1,8,13,10
1,9,9,2
1,10,14,6
1,11,13,5
1,12,19,9
1,13,20,17
1,14,2,14
1,15,5,0
1,16,9,5
1,17,19,17
1,18,10,12
1,19,3,3
1,20,3,2
1,21,11,14
1,22,26,1
1,23,13,1
1,24,10,15
1,25,9,1
1,26,19,12
1,27,0,10
1,28,26,6
1,29,2,2
1,30,1,3
1,31,27,15
1,32,27,13
1,33,15,0
1,34,16,0
1,35,11,1
1,36,9,11
1,37,9,15
1,38,26,2
1,39,20,7
1,40,14,1
1,41,9,16
1,42,26,12
1,43,19,0
1,44,13,12
1,45,2,16
1,46,12,0
1,47,3,7
1,48,26,9
1,49,25,1
1,50,20,13
1,51,8,0
1,52,25,11
1,53,18,1
1,54,25,6
1,55,26,16
1,56,20,0
1,57,14,17
1,58,27,5
1,59,8,1
1,60,25,12
1,61,1,6
1,62,20,12
1,63,3,4
1,64,11,9
1,65,17,0
1,66,19,18
1,67,4,1
1,68,4,0
1,69,9,0
1,70,14,3
1,71,4,13
1,72,26,13
1,73,25,15
1,74,18,9
1,75,19,14
1,76,4,10
1,77,14,14
1,78,2,7
1,79,4,2
1,80,0,15
1,81,18,8
1,82,8,5
1,83,7,1
1,84,18,11
1,85,14,16
1,86,26,17
1,87,8,14
1,88,2,18
1,89,4,5
1,90,19,3
1,91,28,4
1,92,17,1
1,93,4,17
1,94,4,16
1,95,26,15
1,96,25,2
1,97,8,12
1,98,18,13
1,99,25,17
1,100,25,3
1,101,11,16
1,102,1,13
1,103,0,1
1,104,11,17
1,105,21,12
1,106,14,2
1,107,18,17
1,108,0,12
1,109,21,17
1,110,21,7
2,0,3,9
2,1,20,16
2,2,2,4
2,3,3,10
2,4,9,17
2,5,13,10
2,6,13,13
2,7,13,3
2,8,19,9
2,9,10,0
2,10,10,13
2,11,19,8
2,12,19,17
2,13,26,5
2,14,27,11
2,15,13,14
2,16,13,1
2,17,10,15
2,18,13,11
2,19,10,2
2,20,26,6
2,21,19,1
2,22,1,3
2,23,9,10
2,24,14,13
2,25,27,13
2,26,26,4
2,27,1,1
2,28,20,2
2,29,16,0
2,30,6,0
2,31,27,6
2,32,14,7
2,33,10,11
2,34,9,11
2,35,9,4
2,36,14,11
2,37,27,12
2,38,10,7
2,39,9,16
2,40,22,0
2,41,3,1
2,42,26,12
2,43,19,7
2,44,21,0
2,45,10,6
2,46,27,14
2,47,12,0
2,48,3,7
2,49,20,18
2,50,13,16
2,51,26,9
2,52,23,0
2,53,20,13
2,54,1,0
2,55,2,12
2,56,20,5
2,57,26,18
2,58,14,0
2,59,20,12
2,60,1,2
2,61,22,1
2,62,0,5
2,63,19,18
2,64,4,8
2,65,4,0
2,66,27,3
2,67,14,3
2,68,1,9
2,69,12,1
2,70,4,9
2,71,2,5
2,72,11,15
2,73,11,3
2,74,5,1
2,75,7,1
2,76,1,15
2,77,20,4
2,78,8,17
2,79,2,18
2,80,4,5
2,81,11,7
2,82,8,18
2,83,27,9
2,84,1,14
2,85,25,14
2,86,9,7
2,87,14,15
2,88,23,1
2,89,25,16
2,90,28,12
2,91,14,9
2,92,8,15
2,93,4,11
2,94,3,17
2,95,8,12
2,96,21,8
2,97,21,9
2,98,0,11
2,99,0,17
2,100,21,15
2,101,11,18
2,102,21,18
2,103,2,11
2,104,12,14
2,105,0,12
2,106,28,10
2,107,12,2
2,108,4,7
2,109,25,12
2,110,21,3
3,0,3,9
3,1,13,6
3,2,19,10
3,3,2,4
3,4,3,10
3,5,20,10
3,6,9,3
3,7,10,17
3,8,9,18
3,9,13,3
3,10,19,9
3,11,10,0
3,12,20,17
3,13,2,14
3,14,26,5
3,15,10,12
3,16,27,11
3,17,3,3
3,18,3,2
3,19,13,14
3,20,11,14
3,21,10,3
3,22,10,15
3,23,0,10
3,24,13,7
3,25,2,2
3,26,1,3
3,27,9,10
3,28,27,15
3,29,26,4
3,30,1,1
3,31,20,2
3,32,11,1
3,33,14,7
3,34,20,14
3,35,2,1
3,36,20,6
3,37,22,0
3,38,18,0
3,39,3,1
3,40,26,12
3,41,9,6
3,42,19,0
3,43,21,0
3,44,2,16
3,45,3,11
3,46,11,10
3,47,27,7
3,48,12,0
3,49,13,0
3,50,20,18
3,51,13,16
3,52,25,1
3,53,13,2
3,54,20,13
3,55,1,0
3,56,14,12
3,57,1,12
3,58,26,16
3,59,14,17
3,60,25,9
3,61,25,12
3,62,26,18
3,63,14,0
3,64,19,13
3,65,27,1
3,66,11,13
3,67,11,9
3,68,4,8
3,69,27,3
3,70,14,3
3,71,4,13
3,72,26,13
3,73,8,13
3,74,24,0
3,75,4,9
3,76,15,1
3,77,2,5
3,78,8,8
3,79,4,14
3,80,14,16
3,81,3,16
3,82,1,16
3,83,4,15
3,84,11,7
3,85,19,3
3,86,26,0
3,87,9,8
3,88,9,7
3,89,14,9
3,90,3,13
3,91,11,2
3,92,28,11
3,93,28,13
3,94,25,17
3,95,18,4
3,96,8,16
3,97,1,13
3,98,0,1
3,99,1,5
3,100,1,7
3,101,21,16
3,102,18,18
3,103,21,7
3,104,26,14
3,105,12,2
3,106,4,15
3,107,5,10
3,108,14,13
3,109,28,16
3,110,21,5
4,0,3,9
4,1,13,6
4,2,20,16
4,3,2,3
4,4,14,10
4,5,2,4
4,6,20,10
4,7,10,14
4,8,10,17
4,9,13,13
4,10,13,3
4,11,20,9
4,12,5,0
4,13,19,8
4,14,9,5
4,15,20,1
4,16,3,2
4,17,13,14
4,18,3,6
4,19,13,11
4,20,10,4
4,21,13,7
4,22,21,1
4,23,26,6
4,24,2,2
4,25,1,3
4,26,14,13
4,27,1,1
4,28,20,2
4,29,14,5
4,30,11,0
4,31,1,8
4,32,9,11
4,33,9,15
4,34,27,12
4,35,9,16
4,36,22,0
4,37,21,0
4,38,2,16
4,39,27,7
4,40,10,6
4,41,27,14
4,42,3,7
4,43,27,4
4,44,23,0
4,45,20,13
4,46,3,5
4,47,13,4
4,48,26,16
4,49,20,0
4,50,25,9
4,51,25,12
4,52,1,6
4,53,27,1
4,54,1,11
4,55,0,5
4,56,18,10
4,57,1,4
4,58,19,18
4,59,3,14
4,60,1,9
4,61,14,18
4,62,3,0
4,63,28,7
4,64,4,9
4,65,25,8
4,66,2,7
4,67,11,15
4,68,11,3
4,69,5,1
4,70,18,8
4,71,4,14
4,72,8,5
4,73,27,10
4,74,7,1
4,75,25,7
4,76,1,15
4,77,18,11
4,78,14,16
4,79,4,15
4,80,2,18
4,81,25,4
4,82,19,6
4,83,28,5
4,84,4,18
4,85,27,9
4,86,26,0
4,87,25,14
4,88,1,17
4,89,3,13
4,90,25,2
4,91,14,4
4,92,3,15
4,93,8,12
4,94,8,11
4,95,8,2
4,96,0,4
4,97,21,18
4,98,2,11
4,99,28,2
4,100,0,12
4,101,18,18
4,102,21,17
4,103,13,18
4,104,21,7
4,105,18,16
4,106,18,9
4,107,6,14
4,108,5,10
4,109,18,14
4,110,8,7
