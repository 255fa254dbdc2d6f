; asynchronous request and response, 8 cycles a bit, 24-bit position, CRC8 (poly 0x07)

        set rate 0x4000         ; 8 cycles a bit
        set linecfg 0           ; sample on the leading edge, three cycles after it
        set polylo 0x07
        set width 8
        set initlo 0
        set xorlo 0
        line en=0 do=1

frame:  wait trig
        stamp
        store ts
        ldi txhi 0b0010000000100000     ; start, 0x02 LSB first, stop
        ldi r0 10
        line en=1 do=1 start 10 virt

request: wait launch tx
        djnz r0 request
        line en=0 fall 9 virt

        ; first character of the answer, with a timeout
        ldi timer 400
        wait tickortimer br=timer lost
        crcinit
        rxclr
        ldi r1 5
        jmp first

byte:   wait tick               ; start bit
first:  ldi r0 8
bits:   wait tick rx crc
        djnz r0 bits
        djnz r1 next
        jmp last
next:   line fall 9 virt
        jmp byte

last:   line fall 9 virt
        pos 24 rev
        wait tick               ; start bit
        ldi r0 8
check:  wait tick rx
        djnz r0 check
        crcchk

        store poslo
        store rxlo
        stamp
        store ts
        br not crcok bad
        commit 0x41 pos
        jmp rest
bad:    commit 0x40
        jmp rest

lost:   line halt
        commit 0x42

        ; keeps the next frame's stores out of this burst
rest:   ldi timer 12
        wait timer
        jmp frame
