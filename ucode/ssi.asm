; SSI, 25-bit position in Gray code, no check value, 16 Mbit/s

        set rate 0x4189
        set linecfg 3           ; clock idles high, sample on the rising edge
        line en=0 do=1

frame:  wait trig
        stamp
        store ts
        rxclr
        line start 25
        ldi r0 24
        wait tick rx
data:   wait tick rx
        djnz r0 data
        pos 25 gray

        store poslo
        store rxlo
        stamp
        store ts
        commit 0x31 pos

        ; keeps the next frame's stores out of this burst
        ldi timer 12
        wait timer
        jmp frame
