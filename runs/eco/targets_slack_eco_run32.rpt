bank  agents     input_ps    output_ps    enable_ps
0     0-3            58.7        421.4        362.5
0     4-7            58.5        443.7        401.2
0     8-11           54.5        438.5        392.9
0     12-15          57.5        445.9        399.2
0     all            54.5        421.4
1     0-3            75.2        271.7        300.7
1     4-7            77.7        301.0        325.7
1     8-11           81.7        295.9        365.8
1     12-15          78.9        331.7        374.9
1     all            75.2        271.7
2     0-3            31.5        312.4        245.8
2     4-7            27.3        292.6        279.7
2     8-11           31.8        317.7        239.9
2     12-15          31.8        332.6        284.5
2     all            27.3        292.6
3     0-3            20.3        309.9        216.4
3     4-7            16.8        315.9        215.8
3     8-11           18.1        322.0        217.2
3     12-15          19.6        298.6        197.8
3     all            16.8        298.6
worst input 16.8 ps, worst output 271.7 ps
