bank  agents     input_ps    output_ps    enable_ps
0     0-3            64.5        422.8            -
0     4-7            63.1        436.2            -
0     8-11           59.0        427.5            -
0     12-15          62.2        438.8            -
0     all            59.0        422.8
1     0-3            75.7        299.3            -
1     4-7            78.0        324.6            -
1     8-11           83.8        323.9            -
1     12-15          79.4        361.9            -
1     all            75.7        299.3
2     0-3            37.4        326.6            -
2     4-7            33.3        325.5            -
2     8-11           37.8        343.8            -
2     12-15          37.8        360.8            -
2     all            33.3        325.5
3     0-3            25.6        359.8            -
3     4-7            21.5        368.5            -
3     8-11           23.0        370.9            -
3     12-15          23.2        349.5            -
3     all            21.5        349.5
worst input 21.5 ps, worst output 299.3 ps
