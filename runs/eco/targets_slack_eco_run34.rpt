bank  agents     input_ps    output_ps    enable_ps
0     0-3            59.9        432.6        367.2
0     4-7            60.0        444.9        403.7
0     8-11           56.3        433.8        392.9
0     12-15          59.5        443.2        399.7
0     all            56.3        432.6
1     0-3            75.3        243.3        275.8
1     4-7            77.3        298.0        286.4
1     8-11           83.2        293.2        362.3
1     12-15          76.2        334.5        377.3
1     all            75.3        243.3
2     0-3            32.0        314.3        245.4
2     4-7            27.4        292.9        282.8
2     8-11           32.1        319.2        238.7
2     12-15          31.9        334.9        279.6
2     all            27.4        292.9
3     0-3            20.8        304.8        210.4
3     4-7            13.3        315.7        217.0
3     8-11           13.7        322.1        220.7
3     12-15          15.4        297.4        196.5
3     all            13.3        297.4
worst input 13.3 ps, worst output 243.3 ps
new logic, worst setup at SS: 72.3 ps from core.init_busy$_SDFF_PP1_/QN to core.bank[1].pipeline.agent_enable[5]$_SDFFE_PN1P_/D
new logic, worst hold at SS: 43.2 ps from core.bank[0].pipeline.agent_enable[11]$_SDFFE_PN1P_/QN to core.bank[0].pipeline.agent_enable[0]$_SDFFE_PN1P_/SI
new logic: 319 output pins
