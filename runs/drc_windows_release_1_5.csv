seed,window,column,row
default,0,3,7
default,1,3,12
default,2,11,1
default,3,3,16
default,4,3,15
default,5,3,6
default,6,11,10
default,7,10,9
default,8,19,11
default,9,9,2
default,10,14,6
default,11,14,1
default,12,10,13
default,13,13,13
default,14,19,9
default,15,20,12
default,16,9,11
default,17,25,0
default,18,10,18
default,19,13,1
default,20,9,1
default,21,2,6
default,22,3,17
default,23,16,0
default,24,14,5
default,25,9,0
default,26,9,6
default,27,13,4
default,28,19,1
default,29,26,5
default,30,19,15
default,31,25,3
default,32,8,1
default,33,9,5
default,34,20,2
default,35,20,13
default,36,7,0
default,37,25,10
default,38,23,0
default,39,10,3
default,40,3,4
default,41,13,15
default,42,10,15
default,43,28,1
default,44,22,0
default,45,20,11
default,46,9,8
default,47,11,4
default,48,25,2
default,49,13,8
default,50,14,13
default,51,10,14
default,52,27,4
default,53,27,15
default,54,27,7
default,55,24,0
default,56,1,11
default,57,1,17
default,58,1,2
default,59,14,7
default,60,1,15
default,61,19,14
default,62,26,16
default,63,19,7
default,64,2,12
default,65,19,4
default,66,20,6
default,67,4,15
default,68,26,0
default,69,11,6
default,70,14,8
default,71,27,5
default,72,2,4
default,73,0,7
default,74,9,18
default,75,2,5
default,76,14,16
default,77,2,8
default,78,18,11
default,79,1,16
default,80,26,17
default,81,1,9
default,82,19,6
default,83,0,11
default,84,28,0
default,85,14,9
default,86,27,16
default,87,14,18
default,88,19,18
default,89,12,10
default,90,0,10
default,91,25,6
default,92,14,11
default,93,6,1
default,94,3,0
default,95,8,14
default,96,12,14
default,97,8,13
default,98,0,1
default,99,25,17
default,100,11,12
default,101,1,18
default,102,18,6
default,103,18,13
default,104,4,4
default,105,18,17
default,106,21,7
default,107,8,4
default,108,12,11
default,109,14,7
default,110,14,18
seed1,0,3,7
seed1,1,3,13
seed1,2,3,12
seed1,3,11,1
seed1,4,3,16
seed1,5,13,5
seed1,6,2,7
seed1,7,27,2
seed1,8,11,0
seed1,9,15,0
seed1,10,12,0
seed1,11,11,14
seed1,12,13,10
seed1,13,10,9
seed1,14,9,2
seed1,15,14,6
seed1,16,14,1
seed1,17,2,14
seed1,18,19,9
seed1,19,20,12
seed1,20,9,11
seed1,21,13,1
seed1,22,9,1
seed1,23,16,0
seed1,24,8,0
seed1,25,9,0
seed1,26,9,13
seed1,27,11,9
seed1,28,20,0
seed1,29,25,3
seed1,30,8,1
seed1,31,9,5
seed1,32,20,13
seed1,33,19,17
seed1,34,19,12
seed1,35,18,1
seed1,36,3,4
seed1,37,10,15
seed1,38,19,3
seed1,39,25,2
seed1,40,25,11
seed1,41,10,14
seed1,42,9,16
seed1,43,27,15
seed1,44,3,9
seed1,45,20,7
seed1,46,4,1
seed1,47,14,14
seed1,48,9,14
seed1,49,25,12
seed1,50,26,14
seed1,51,26,1
seed1,52,25,1
seed1,53,17,1
seed1,54,1,17
seed1,55,26,9
seed1,56,1,3
seed1,57,19,14
seed1,58,27,10
seed1,59,7,1
seed1,60,26,16
seed1,61,2,18
seed1,62,27,5
seed1,63,2,4
seed1,64,0,7
seed1,65,19,0
seed1,66,26,13
seed1,67,2,16
seed1,68,26,15
seed1,69,14,16
seed1,70,18,11
seed1,71,0,15
seed1,72,14,3
seed1,73,13,12
seed1,74,8,9
seed1,75,26,17
seed1,76,19,6
seed1,77,4,17
seed1,78,4,16
seed1,79,28,0
seed1,80,2,3
seed1,81,19,18
seed1,82,1,6
seed1,83,25,15
seed1,84,4,2
seed1,85,11,16
seed1,86,25,6
seed1,87,0,12
seed1,88,8,5
seed1,89,5,0
seed1,90,0,8
seed1,91,4,10
seed1,92,11,17
seed1,93,4,5
seed1,94,8,14
seed1,95,18,9
seed1,96,18,8
seed1,97,28,10
seed1,98,1,13
seed1,99,0,1
seed1,100,8,12
seed1,101,4,13
seed1,102,28,4
seed1,103,25,17
seed1,104,1,18
seed1,105,18,13
seed1,106,18,17
seed1,107,21,12
seed1,108,21,17
seed1,109,14,2
seed1,110,21,7
seed2,0,3,7
seed2,1,3,13
seed2,2,3,6
seed2,3,12,0
seed2,4,11,14
seed2,5,13,10
seed2,6,10,13
seed2,7,13,14
seed2,8,10,2
seed2,9,13,13
seed2,10,10,0
seed2,11,19,9
seed2,12,27,0
seed2,13,12,1
seed2,14,20,12
seed2,15,3,10
seed2,16,9,11
seed2,17,13,18
seed2,18,13,1
seed2,19,3,17
seed2,20,16,0
seed2,21,13,3
seed2,22,19,1
seed2,23,26,5
seed2,24,6,0
seed2,25,9,7
seed2,26,20,2
seed2,27,20,13
seed2,28,19,8
seed2,29,19,17
seed2,30,9,10
seed2,31,10,8
seed2,32,23,0
seed2,33,3,1
seed2,34,10,15
seed2,35,22,0
seed2,36,11,4
seed2,37,10,6
seed2,38,27,11
seed2,39,14,13
seed2,40,26,6
seed2,41,9,16
seed2,42,14,0
seed2,43,3,9
seed2,44,27,13
seed2,45,27,9
seed2,46,10,7
seed2,47,27,14
seed2,48,13,11
seed2,49,20,5
seed2,50,26,9
seed2,51,1,2
seed2,52,11,18
seed2,53,14,7
seed2,54,1,15
seed2,55,27,6
seed2,56,1,3
seed2,57,20,4
seed2,58,7,1
seed2,59,19,7
seed2,60,2,12
seed2,61,13,16
seed2,62,26,12
seed2,63,26,4
seed2,64,2,18
seed2,65,20,18
seed2,66,26,18
seed2,67,0,17
seed2,68,9,4
seed2,69,27,3
seed2,70,2,5
seed2,71,14,3
seed2,72,27,12
seed2,73,0,11
seed2,74,11,15
seed2,75,25,14
seed2,76,14,9
seed2,77,21,0
seed2,78,23,1
seed2,79,19,18
seed2,80,14,15
seed2,81,0,12
seed2,82,25,16
seed2,83,11,3
seed2,84,2,10
seed2,85,4,5
seed2,86,12,14
seed2,87,28,10
seed2,88,28,17
seed2,89,28,12
seed2,90,4,8
seed2,91,8,17
seed2,92,0,5
seed2,93,5,1
seed2,94,8,12
seed2,95,8,15
seed2,96,11,7
seed2,97,1,0
seed2,98,4,4
seed2,99,4,11
seed2,100,4,9
seed2,101,22,1
seed2,102,2,11
seed2,103,21,15
seed2,104,21,18
seed2,105,28,18
seed2,106,21,9
seed2,107,21,8
seed2,108,12,2
seed2,109,4,7
seed2,110,21,3
seed3,0,3,13
seed3,1,3,12
seed3,2,13,6
seed3,3,27,1
seed3,4,11,1
seed3,5,3,16
seed3,6,11,10
seed3,7,9,3
seed3,8,12,0
seed3,9,11,14
seed3,10,20,10
seed3,11,18,0
seed3,12,2,14
seed3,13,13,14
seed3,14,10,0
seed3,15,19,9
seed3,16,27,0
seed3,17,3,10
seed3,18,13,18
seed3,19,2,6
seed3,20,13,3
seed3,21,19,13
seed3,22,10,1
seed3,23,10,17
seed3,24,8,0
seed3,25,11,13
seed3,26,20,14
seed3,27,9,6
seed3,28,28,2
seed3,29,26,5
seed3,30,11,9
seed3,31,9,7
seed3,32,20,2
seed3,33,20,13
seed3,34,9,10
seed3,35,13,7
seed3,36,3,1
seed3,37,3,11
seed3,38,10,15
seed3,39,19,3
seed3,40,22,0
seed3,41,9,8
seed3,42,27,11
seed3,43,3,3
seed3,44,27,15
seed3,45,14,0
seed3,46,27,7
seed3,47,24,0
seed3,48,25,12
seed3,49,26,14
seed3,50,25,1
seed3,51,14,7
seed3,52,13,0
seed3,53,1,3
seed3,54,26,16
seed3,55,1,5
seed3,56,20,6
seed3,57,4,15
seed3,58,2,1
seed3,59,26,0
seed3,60,26,12
seed3,61,13,16
seed3,62,26,4
seed3,63,26,18
seed3,64,19,0
seed3,65,26,13
seed3,66,10,12
seed3,67,2,2
seed3,68,20,17
seed3,69,1,1
seed3,70,14,12
seed3,71,2,16
seed3,72,27,3
seed3,73,2,5
seed3,74,14,16
seed3,75,15,1
seed3,76,0,9
seed3,77,14,3
seed3,78,28,13
seed3,79,1,16
seed3,80,8,9
seed3,81,28,0
seed3,82,14,9
seed3,83,4,14
seed3,84,25,9
seed3,85,14,17
seed3,86,1,7
seed3,87,18,18
seed3,88,0,10
seed3,89,0,12
seed3,90,12,14
seed3,91,8,13
seed3,92,28,16
seed3,93,1,13
seed3,94,18,4
seed3,95,0,1
seed3,96,28,11
seed3,97,4,13
seed3,98,25,17
seed3,99,11,2
seed3,100,11,7
seed3,101,8,16
seed3,102,8,8
seed3,103,21,16
seed3,104,4,9
seed3,105,28,18
seed3,106,21,7
seed3,107,18,16
seed3,108,12,2
seed3,109,5,10
seed3,110,21,5
seed4,0,3,7
seed4,1,3,13
seed4,2,13,6
seed4,3,27,1
seed4,4,3,16
seed4,5,3,15
seed4,6,2,7
seed4,7,3,6
seed4,8,2,13
seed4,9,11,0
seed4,10,20,1
seed4,11,14,10
seed4,12,13,14
seed4,13,10,4
seed4,14,27,0
seed4,15,12,1
seed4,16,9,11
seed4,17,25,0
seed4,18,13,18
seed4,19,3,17
seed4,20,13,3
seed4,21,14,5
seed4,22,20,16
seed4,23,28,2
seed4,24,13,4
seed4,25,20,0
seed4,26,9,5
seed4,27,20,2
seed4,28,20,13
seed4,29,19,8
seed4,30,3,14
seed4,31,13,7
seed4,32,23,0
seed4,33,21,1
seed4,34,22,0
seed4,35,25,2
seed4,36,14,13
seed4,37,26,6
seed4,38,27,4
seed4,39,1,4
seed4,40,9,16
seed4,41,27,7
seed4,42,3,9
seed4,43,24,1
seed4,44,1,11
seed4,45,27,9
seed4,46,1,8
seed4,47,25,12
seed4,48,3,5
seed4,49,20,9
seed4,50,26,14
seed4,51,27,14
seed4,52,13,11
seed4,53,1,17
seed4,54,18,10
seed4,55,1,15
seed4,56,1,3
seed4,57,27,10
seed4,58,7,1
seed4,59,26,16
seed4,60,4,15
seed4,61,26,0
seed4,62,2,18
seed4,63,2,4
seed4,64,2,16
seed4,65,14,16
seed4,66,18,11
seed4,67,14,4
seed4,68,27,12
seed4,69,27,17
seed4,70,1,9
seed4,71,19,6
seed4,72,11,15
seed4,73,25,14
seed4,74,4,14
seed4,75,25,9
seed4,76,14,18
seed4,77,19,18
seed4,78,1,6
seed4,79,9,15
seed4,80,18,18
seed4,81,0,12
seed4,82,0,4
seed4,83,0,3
seed4,84,8,5
seed4,85,5,0
seed4,86,11,3
seed4,87,8,2
seed4,88,3,0
seed4,89,18,8
seed4,90,0,5
seed4,91,5,1
seed4,92,25,4
seed4,93,1,18
seed4,94,21,17
seed4,95,4,9
seed4,96,28,7
seed4,97,8,11
seed4,98,2,11
seed4,99,21,18
seed4,100,28,18
seed4,101,21,7
seed4,102,4,18
seed4,103,25,7
seed4,104,18,16
seed4,105,12,9
seed4,106,18,9
seed4,107,18,14
seed4,108,8,7
seed4,109,5,10
seed4,110,6,14
seed5,0,3,12
seed5,1,13,6
seed5,2,27,1
seed5,3,11,1
seed5,4,3,16
seed5,5,3,15
seed5,6,13,5
seed5,7,27,2
seed5,8,11,10
seed5,9,19,10
seed5,10,15,0
seed5,11,20,1
seed5,12,19,11
seed5,13,3,8
seed5,14,20,10
seed5,15,10,13
seed5,16,10,4
seed5,17,10,0
seed5,18,19,9
seed5,19,12,1
seed5,20,20,12
seed5,21,13,18
seed5,22,13,1
seed5,23,9,1
seed5,24,16,0
seed5,25,10,17
seed5,26,11,13
seed5,27,20,15
seed5,28,8,1
seed5,29,9,7
seed5,30,9,5
seed5,31,20,13
seed5,32,19,17
seed5,33,19,12
seed5,34,3,14
seed5,35,21,1
seed5,36,10,16
seed5,37,18,1
seed5,38,3,4
seed5,39,19,16
seed5,40,19,3
seed5,41,28,1
seed5,42,27,8
seed5,43,20,11
seed5,44,9,8
seed5,45,2,15
seed5,46,10,6
seed5,47,25,11
seed5,48,3,3
seed5,49,9,9
seed5,50,9,17
seed5,51,20,8
seed5,52,24,0
seed5,53,1,11
seed5,54,27,9
seed5,55,1,8
seed5,56,26,2
seed5,57,10,11
seed5,58,3,5
seed5,59,13,9
seed5,60,20,5
seed5,61,18,10
seed5,62,11,18
seed5,63,14,7
seed5,64,26,3
seed5,65,19,7
seed5,66,19,4
seed5,67,4,15
seed5,68,26,18
seed5,69,26,13
seed5,70,20,17
seed5,71,13,17
seed5,72,18,11
seed5,73,0,15
seed5,74,1,16
seed5,75,4,6
seed5,76,19,6
seed5,77,0,11
seed5,78,28,0
seed5,79,25,14
seed5,80,26,11
seed5,81,19,18
seed5,82,14,15
seed5,83,12,10
seed5,84,13,2
seed5,85,4,7
seed5,86,2,10
seed5,87,18,12
seed5,88,28,5
seed5,89,12,14
seed5,90,18,3
seed5,91,0,1
seed5,92,25,4
seed5,93,8,6
seed5,94,25,8
seed5,95,28,3
seed5,96,4,12
seed5,97,1,14
seed5,98,1,0
seed5,99,8,16
seed5,100,4,4
seed5,101,8,7
seed5,102,21,17
seed5,103,8,3
seed5,104,28,7
seed5,105,28,18
seed5,106,14,7
seed5,107,17,10
seed5,108,14,17
seed5,109,21,12
seed5,110,25,17
seed6,0,3,7
seed6,1,3,13
seed6,2,3,12
seed6,3,13,6
seed6,4,2,7
seed6,5,11,0
seed6,6,19,10
seed6,7,9,3
seed6,8,11,14
seed6,9,9,2
seed6,10,14,1
seed6,11,10,13
seed6,12,2,14
seed6,13,10,0
seed6,14,19,9
seed6,15,27,0
seed6,16,9,11
seed6,17,2,6
seed6,18,3,17
seed6,19,16,0
seed6,20,10,17
seed6,21,8,0
seed6,22,20,14
seed6,23,9,6
seed6,24,9,13
seed6,25,20,15
seed6,26,26,5
seed6,27,11,9
seed6,28,8,1
seed6,29,9,5
seed6,30,3,14
seed6,31,3,1
seed6,32,3,11
seed6,33,10,3
seed6,34,19,3
seed6,35,27,8
seed6,36,2,15
seed6,37,25,2
seed6,38,10,5
seed6,39,13,8
seed6,40,25,11
seed6,41,10,14
seed6,42,9,9
seed6,43,27,4
seed6,44,1,4
seed6,45,3,9
seed6,46,24,1
seed6,47,14,14
seed6,48,1,8
seed6,49,9,14
seed6,50,11,18
seed6,51,27,6
seed6,52,1,3
seed6,53,19,14
seed6,54,17,0
seed6,55,20,4
seed6,56,7,1
seed6,57,26,3
seed6,58,26,16
seed6,59,1,5
seed6,60,19,4
seed6,61,4,15
seed6,62,26,12
seed6,63,13,16
seed6,64,26,4
seed6,65,2,18
seed6,66,14,8
seed6,67,26,13
seed6,68,10,12
seed6,69,20,17
seed6,70,9,18
seed6,71,13,17
seed6,72,2,5
seed6,73,26,15
seed6,74,0,15
seed6,75,4,6
seed6,76,4,16
seed6,77,11,15
seed6,78,4,14
seed6,79,25,15
seed6,80,9,15
seed6,81,1,7
seed6,82,27,18
seed6,83,25,6
seed6,84,0,12
seed6,85,14,11
seed6,86,18,2
seed6,87,6,1
seed6,88,18,12
seed6,89,0,8
seed6,90,28,15
seed6,91,4,5
seed6,92,28,8
seed6,93,8,17
seed6,94,0,5
seed6,95,4,3
seed6,96,0,13
seed6,97,28,11
seed6,98,5,1
seed6,99,11,12
seed6,100,8,16
seed6,101,4,11
seed6,102,21,10
seed6,103,12,18
seed6,104,22,1
seed6,105,8,4
seed6,106,25,7
seed6,107,21,3
seed6,108,12,11
seed6,109,14,13
seed6,110,8,2
