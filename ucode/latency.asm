; pin to branch: a one on enc_data_i at a sample tick sets enc_data_o
; DELAY is 2, so the tick comes two cycles after each rising edge of enc_clk_o

        set rate 0x4189
        set linecfg 0           ; clock idles low, sample on the rising edge
        line en=1 do=0

run:    line start 256
poll:   wait tick br=bit1 hit
        br not idle poll
        jmp run

hit:    line do=1 halt
        wait change
        line do=0
        ldi timer 4
        wait timer
        jmp run
