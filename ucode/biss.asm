; BiSS-C, 26-bit position, CRC6 (poly 0x03, inverted), 16 Mbit/s

        set rate 0x4189
        set linecfg 3           ; clock idles high, sample on the rising edge
        set polylo 0x03
        set width 6
        set initlo 0
        set xorlo 0x3f
        line en=0 do=1

frame:  wait trig
        stamp
        store ts
        line start 38
        ldi r1 16

        ; acknowledge, then start bit
ack:    wait tick br=bit0 acked
        djnz r1 ack
        jmp lost
acked:  wait tick br=bit1 found
        djnz r1 acked
        jmp lost

found:  wait tick               ; CDS
        crcinit
        rxclr
        ldi r0 26
data:   wait tick rx crc
        djnz r0 data
        pos 26
        wait tick rx crc        ; nE
        wait tick rx crc        ; nW
        ldi r0 6
check:  wait tick rx
        djnz r0 check
        crcchk

        store poslo
        store rxlo
        stamp
        store ts
        br not crcok bad
        commit 0x11 pos
        jmp rest
bad:    commit 0x10
        jmp rest

lost:   wait idle
        commit 0x12

        ; keeps the next frame's stores out of this burst
rest:   ldi timer 12
        wait timer
        jmp frame
