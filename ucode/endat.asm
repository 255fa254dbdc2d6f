; EnDat 2.2, 25-bit position, CRC5 (poly 0x0B, init 0x1F, inverted), 16 Mbit/s

        set rate 0x4189
        set linecfg 3           ; clock idles high, sample on the rising edge
        set polylo 0x0b
        set width 5
        set initlo 0x1f
        set xorlo 0x1f
        line en=0 do=0

frame:  wait trig
        stamp
        store ts
        ldi txhi 0x0700         ; two dummy bits, then mode 000111
        ldi r0 8
        line en=1 do=0 start 43

        ; mode command, one bit after each falling edge
mode:   wait launch tx
        djnz r0 mode
        wait launch
        line en=0

        ldi r1 24
hunt:   wait tick br=bit1 found
        djnz r1 hunt
        jmp lost

found:  crcinit
        rxclr
        ldi r0 27
data:   wait tick rx crc        ; F1, F2, position
        djnz r0 data
        pos 25 rev
        ldi r0 5
check:  wait tick rx
        djnz r0 check
        crcchk

        store poslo
        store rxlo
        stamp
        store ts
        br not crcok bad
        commit 0x21 pos
        jmp rest
bad:    commit 0x20
        jmp rest

lost:   wait idle
        commit 0x22

        ; keeps the next frame's stores out of this burst
rest:   ldi timer 12
        wait timer
        jmp frame
