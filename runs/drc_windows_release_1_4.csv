seed,window,column,row
default,0,3,12
default,1,2,5
default,2,13,8
default,3,9,17
default,4,19,12
default,5,2,6
default,6,19,10
default,7,13,9
default,8,20,9
default,9,10,5
default,10,10,3
default,11,19,9
default,12,10,14
default,13,19,1
default,14,10,13
default,15,9,5
default,16,11,1
default,17,19,15
default,18,20,12
default,19,2,12
default,20,19,14
default,21,11,5
default,22,3,15
default,23,19,11
default,24,13,1
default,25,14,1
default,26,10,16
default,27,2,15
default,28,9,14
default,29,13,13
default,30,20,6
default,31,0,10
default,32,19,4
default,33,13,4
default,34,13,15
default,35,20,11
default,36,9,8
default,37,26,3
default,38,9,2
default,39,25,2
default,40,19,7
default,41,20,2
default,42,14,8
default,43,26,4
default,44,9,1
default,45,3,6
default,46,8,1
default,47,10,18
default,48,9,6
default,49,26,6
default,50,2,4
default,51,25,10
default,52,27,4
default,53,0,7
default,54,14,7
default,55,3,7
default,56,3,0
default,57,14,13
default,58,19,6
default,59,14,6
default,60,9,11
default,61,22,0
default,62,11,4
default,63,26,5
default,64,1,15
default,65,14,9
default,66,11,3
default,67,10,15
default,68,7,0
default,69,24,0
default,70,11,12
default,71,27,5
default,72,1,9
default,73,27,7
default,74,25,6
default,75,8,4
default,76,26,16
default,77,26,17
default,78,25,17
default,79,14,18
default,80,16,0
default,81,11,6
default,82,14,11
default,83,1,17
default,84,8,14
default,85,4,11
default,86,4,7
default,87,3,17
default,88,18,11
default,89,8,13
default,90,1,16
default,91,18,6
default,92,9,18
default,93,14,16
default,94,25,3
default,95,12,14
default,96,3,4
default,97,14,5
default,98,1,11
default,99,6,1
default,100,11,7
default,101,21,7
default,102,12,10
default,103,4,4
default,104,21,5
default,105,18,13
default,106,19,18
default,107,12,11
default,108,14,7
default,109,5,5
default,110,28,0
1,0,10,12
1,1,3,12
1,2,2,5
1,3,20,16
1,4,3,11
1,5,2,11
1,6,19,12
1,7,19,10
1,8,19,9
1,9,10,14
1,10,1,6
1,11,10,7
1,12,9,5
1,13,11,1
1,14,20,12
1,15,2,2
1,16,19,14
1,17,11,5
1,18,20,17
1,19,3,2
1,20,13,1
1,21,14,1
1,22,9,16
1,23,20,7
1,24,9,14
1,25,27,10
1,26,13,12
1,27,11,14
1,28,0,10
1,29,25,11
1,30,26,9
1,31,15,0
1,32,19,4
1,33,9,13
1,34,8,0
1,35,5,0
1,36,13,10
1,37,26,2
1,38,12,0
1,39,27,13
1,40,9,2
1,41,25,2
1,42,18,1
1,43,4,1
1,44,2,3
1,45,9,1
1,46,19,17
1,47,2,7
1,48,8,1
1,49,13,5
1,50,26,6
1,51,2,0
1,52,2,4
1,53,0,7
1,54,3,7
1,55,25,1
1,56,19,6
1,57,14,6
1,58,9,11
1,59,25,12
1,60,0,15
1,61,4,0
1,62,20,13
1,63,1,13
1,64,11,3
1,65,10,15
1,66,18,9
1,67,27,5
1,68,14,3
1,69,25,6
1,70,26,16
1,71,19,3
1,72,26,17
1,73,25,17
1,74,9,15
1,75,17,1
1,76,14,2
1,77,16,0
1,78,25,15
1,79,1,17
1,80,8,14
1,81,3,9
1,82,18,11
1,83,8,5
1,84,9,0
1,85,28,4
1,86,26,14
1,87,18,8
1,88,14,16
1,89,4,5
1,90,26,15
1,91,2,16
1,92,25,3
1,93,27,15
1,94,4,10
1,95,4,16
1,96,2,14
1,97,26,13
1,98,11,16
1,99,28,10
1,100,4,2
1,101,21,7
1,102,21,12
1,103,20,0
1,104,4,17
1,105,0,12
1,106,0,8
1,107,11,17
1,108,18,13
1,109,4,13
1,110,19,18
2,0,10,12
2,1,2,5
2,2,13,8
2,3,20,16
2,4,9,4
2,5,9,17
2,6,2,11
2,7,9,7
2,8,10,5
2,9,19,9
2,10,10,7
2,11,19,1
2,12,10,13
2,13,27,14
2,14,20,12
2,15,2,12
2,16,11,5
2,17,19,8
2,18,13,14
2,19,6,0
2,20,9,10
2,21,14,0
2,22,13,1
2,23,20,8
2,24,9,16
2,25,27,12
2,26,13,13
2,27,13,3
2,28,25,11
2,29,26,9
2,30,13,10
2,31,10,11
2,32,10,6
2,33,12,0
2,34,27,13
2,35,12,1
2,36,27,11
2,37,19,7
2,38,13,0
2,39,20,2
2,40,26,4
2,41,19,17
2,42,10,2
2,43,10,8
2,44,26,6
2,45,20,4
2,46,1,12
2,47,20,18
2,48,1,1
2,49,14,7
2,50,3,7
2,51,14,13
2,52,27,6
2,53,9,11
2,54,22,0
2,55,11,4
2,56,26,5
2,57,3,1
2,58,1,15
2,59,20,5
2,60,4,0
2,61,14,9
2,62,20,13
2,63,21,0
2,64,11,3
2,65,10,15
2,66,10,0
2,67,2,10
2,68,27,3
2,69,1,9
2,70,14,3
2,71,25,16
2,72,14,15
2,73,8,17
2,74,16,1
2,75,3,10
2,76,14,11
2,77,11,15
2,78,3,9
2,79,4,11
2,80,3,17
2,81,26,12
2,82,22,1
2,83,4,5
2,84,0,5
2,85,5,1
2,86,12,14
2,87,11,18
2,88,25,14
2,89,21,9
2,90,23,1
2,91,28,12
2,92,7,1
2,93,13,16
2,94,28,10
2,95,11,7
2,96,1,0
2,97,4,8
2,98,4,4
2,99,8,15
2,100,21,15
2,101,4,9
2,102,0,12
2,103,21,8
2,104,21,18
2,105,13,11
2,106,19,18
2,107,12,2
2,108,4,7
2,109,25,12
2,110,21,3
3,0,10,12
3,1,13,7
3,2,3,12
3,3,2,5
3,4,3,11
3,5,2,6
3,6,19,10
3,7,10,17
3,8,9,7
3,9,10,5
3,10,20,10
3,11,10,3
3,12,19,9
3,13,10,7
3,14,19,1
3,15,27,14
3,16,11,1
3,17,2,2
3,18,11,5
3,19,13,14
3,20,20,17
3,21,9,10
3,22,3,2
3,23,14,0
3,24,13,2
3,25,2,15
3,26,2,1
3,27,9,3
3,28,20,6
3,29,11,14
3,30,13,3
3,31,0,10
3,32,9,12
3,33,8,0
3,34,19,13
3,35,20,14
3,36,12,0
3,37,10,1
3,38,9,8
3,39,27,11
3,40,13,0
3,41,20,2
3,42,26,4
3,43,8,1
3,44,9,6
3,45,1,5
3,46,1,12
3,47,20,18
3,48,14,12
3,49,1,1
3,50,0,7
3,51,14,7
3,52,25,1
3,53,22,0
3,54,15,1
3,55,25,12
3,56,26,5
3,57,3,1
3,58,3,16
3,59,14,9
3,60,1,13
3,61,10,15
3,62,18,0
3,63,10,0
3,64,24,0
3,65,14,17
3,66,27,3
3,67,27,7
3,68,3,3
3,69,14,3
3,70,26,16
3,71,19,3
3,72,25,17
3,73,4,14
3,74,25,9
3,75,11,2
3,76,4,11
3,77,26,12
3,78,8,13
3,79,1,16
3,80,26,14
3,81,19,0
3,82,14,16
3,83,2,16
3,84,28,2
3,85,12,14
3,86,27,15
3,87,8,8
3,88,28,11
3,89,28,13
3,90,2,14
3,91,8,16
3,92,4,15
3,93,1,7
3,94,11,7
3,95,11,13
3,96,21,16
3,97,21,7
3,98,26,18
3,99,4,9
3,100,0,12
3,101,4,13
3,102,18,18
3,103,12,2
3,104,11,9
3,105,4,15
3,106,5,10
3,107,25,13
3,108,21,8
3,109,28,16
3,110,21,5
4,0,13,7
4,1,13,8
4,2,20,16
4,3,2,11
4,4,10,17
4,5,20,9
4,6,13,6
4,7,1,6
4,8,9,5
4,9,27,14
4,10,2,12
4,11,2,2
4,12,19,8
4,13,13,14
4,14,3,2
4,15,3,15
4,16,11,0
4,17,9,16
4,18,27,12
4,19,10,4
4,20,20,6
4,21,27,10
4,22,13,3
4,23,13,17
4,24,5,0
4,25,10,6
4,26,13,4
4,27,12,1
4,28,25,2
4,29,3,5
4,30,21,1
4,31,20,2
4,32,3,6
4,33,2,7
4,34,20,1
4,35,26,6
4,36,2,4
4,37,2,13
4,38,27,4
4,39,1,1
4,40,3,14
4,41,3,7
4,42,3,0
4,43,14,13
4,44,1,8
4,45,19,6
4,46,25,7
4,47,9,11
4,48,22,0
4,49,18,10
4,50,25,12
4,51,1,15
4,52,20,13
4,53,25,0
4,54,21,0
4,55,11,3
4,56,2,10
4,57,1,9
4,58,27,7
4,59,14,4
4,60,0,4
4,61,8,4
4,62,26,16
4,63,11,11
4,64,13,18
4,65,16,1
4,66,14,18
4,67,4,14
4,68,9,15
4,69,14,2
4,70,25,9
4,71,11,15
4,72,1,17
4,73,28,7
4,74,28,5
4,75,18,11
4,76,8,5
4,77,26,14
4,78,18,8
4,79,14,16
4,80,0,5
4,81,2,16
4,82,5,1
4,83,28,2
4,84,25,14
4,85,14,5
4,86,4,15
4,87,21,10
4,88,7,1
4,89,25,4
4,90,8,2
4,91,21,7
4,92,1,4
4,93,8,11
4,94,4,9
4,95,0,12
4,96,4,18
4,97,21,18
4,98,1,3
4,99,21,17
4,100,27,9
4,101,27,1
4,102,18,18
4,103,19,18
4,104,26,0
4,105,18,16
4,106,18,9
4,107,6,14
4,108,18,14
4,109,8,7
4,110,5,10
5,0,13,7
5,1,3,12
5,2,3,11
5,3,9,17
5,4,2,11
5,5,19,12
5,6,19,10
5,7,19,16
5,8,10,17
5,9,9,7
5,10,13,9
5,11,20,15
5,12,20,10
5,13,19,9
5,14,13,6
5,15,10,13
5,16,9,5
5,17,11,1
5,18,3,8
5,19,19,15
5,20,20,12
5,21,20,17
5,22,9,9
5,23,3,15
5,24,19,11
5,25,13,1
5,26,10,16
5,27,20,8
5,28,13,2
5,29,2,15
5,30,10,4
5,31,25,11
5,32,15,0
5,33,13,17
5,34,19,4
5,35,10,11
5,36,10,6
5,37,26,2
5,38,20,11
5,39,9,8
5,40,26,3
5,41,12,1
5,42,18,1
5,43,3,5
5,44,19,7
5,45,21,1
5,46,9,1
5,47,19,17
5,48,8,1
5,49,20,1
5,50,3,14
5,51,14,7
5,52,1,8
5,53,19,6
5,54,18,10
5,55,27,2
5,56,0,15
5,57,3,16
5,58,20,5
5,59,4,0
5,60,20,13
5,61,1,13
5,62,10,0
5,63,2,10
5,64,24,0
5,65,3,3
5,66,8,4
5,67,19,3
5,68,14,15
5,69,4,6
5,70,13,18
5,71,4,12
5,72,16,0
5,73,27,8
5,74,28,7
5,75,26,11
5,76,4,7
5,77,28,5
5,78,18,11
5,79,1,16
5,80,28,3
5,81,12,14
5,82,11,18
5,83,25,14
5,84,21,9
5,85,3,4
5,86,8,16
5,87,4,15
5,88,25,8
5,89,1,11
5,90,8,3
5,91,26,13
5,92,25,4
5,93,11,13
5,94,1,0
5,95,1,14
5,96,18,12
5,97,26,18
5,98,8,6
5,99,12,10
5,100,4,4
5,101,8,7
5,102,21,6
5,103,21,17
5,104,27,9
5,105,27,1
5,106,0,11
5,107,14,7
5,108,17,10
5,109,21,12
5,110,25,17
6,0,10,12
6,1,3,12
6,2,2,5
6,3,13,8
6,4,20,16
6,5,3,11
6,6,9,17
6,7,2,6
6,8,19,10
6,9,19,16
6,10,10,17
6,11,13,9
6,12,20,15
6,13,10,5
6,14,10,3
6,15,19,9
6,16,13,6
6,17,10,14
6,18,10,13
6,19,9,5
6,20,19,14
6,21,20,17
6,22,9,9
6,23,14,0
6,24,14,1
6,25,11,0
6,26,13,2
6,27,2,15
6,28,9,14
6,29,9,3
6,30,11,14
6,31,25,11
6,32,13,17
6,33,19,4
6,34,9,13
6,35,8,0
6,36,5,0
6,37,26,3
6,38,9,2
6,39,25,2
6,40,14,8
6,41,26,4
6,42,2,7
6,43,8,1
6,44,9,6
6,45,1,5
6,46,20,4
6,47,27,4
6,48,3,14
6,49,3,7
6,50,1,8
6,51,27,6
6,52,25,7
6,53,9,11
6,54,26,5
6,55,3,1
6,56,0,15
6,57,18,9
6,58,11,12
6,59,28,6
6,60,25,6
6,61,8,4
6,62,26,16
6,63,19,3
6,64,4,6
6,65,8,17
6,66,25,17
6,67,4,14
6,68,9,15
6,69,14,2
6,70,16,0
6,71,25,15
6,72,27,8
6,73,14,11
6,74,11,15
6,75,3,9
6,76,4,11
6,77,3,17
6,78,26,12
6,79,22,1
6,80,9,18
6,81,14,14
6,82,24,1
6,83,4,5
6,84,26,15
6,85,0,5
6,86,17,0
6,87,5,1
6,88,11,18
6,89,28,11
6,90,4,16
6,91,8,16
6,92,21,10
6,93,7,1
6,94,28,8
6,95,26,13
6,96,6,1
6,97,1,7
6,98,18,12
6,99,1,4
6,100,18,2
6,101,0,8
6,102,4,3
6,103,1,3
6,104,21,3
6,105,3,13
6,106,12,11
6,107,14,13
6,108,8,2
6,109,4,3
6,110,21,16
