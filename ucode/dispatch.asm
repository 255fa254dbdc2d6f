; dispatch at every distance from the last shift, on a loopback of enc_data_o
; match entries: 0 value 1 target 0xf0, 1 value 2 target 0xf4, 2 value 3 target 0xf8
; each case stores {case, outcome}: 0 miss, a/b/c the entry, e a hit taken by br hit

        set mask 3
        ldi r2 0
        line en=1 do=0
        ldi timer 6
        wait timer
        rxclr
        nop

case1: line do=1
        nop
        nop
        ldi r3 1
        wait now rx br=disp
        ldi r2 0
        jmp record

case2: line do=0
        nop
        nop
        ldi r3 2
        wait now rx br=disp
        ldi r2 0
        jmp record

case3: line do=1
        nop
        nop
        ldi r3 3
        wait now rx
        disp
        ldi r2 0
        jmp record

case4: line do=1
        nop
        nop
        ldi r3 4
        wait now rx
        br hit hit
        ldi r2 0
        jmp record

case5: line do=0
        nop
        nop
        ldi r3 5
        wait now rx
        wait now br=disp
        ldi r2 0
        jmp record

case6: line do=0
        nop
        nop
        ldi r3 6
        wait now rx
        disp
        ldi r2 0
        jmp record

case7: line do=1
        nop
        nop
        ldi r3 7
        wait now rx
        nop
        br hit hit
        ldi r2 0
        jmp record

case8: line do=1
        nop
        nop
        ldi r3 8
        wait now rx
        nop
        wait now br=disp
        ldi r2 0
        jmp record

case9: line do=0
        nop
        nop
        ldi r3 9
        wait now rx
        nop
        disp
        ldi r2 0
        jmp record

case10: line do=1
        nop
        nop
        ldi r3 10
        wait now rx
        nop
        br hit hit
        ldi r2 0
        jmp record

case11: line do=0
        nop
        nop
        ldi r3 11
        wait now rx
        nop
        nop
        wait now br=disp
        ldi r2 0
        jmp record

case12: line do=0
        nop
        nop
        ldi r3 12
        wait now rx
        nop
        nop
        disp
        ldi r2 0
        jmp record

case13: line do=1
        nop
        nop
        ldi r3 13
        wait now rx
        nop
        nop
        nop
        br hit hit
        ldi r2 0
        jmp record

case14: line do=1
        nop
        nop
        ldi r3 14
        wait now rx
        nop
        nop
        nop
        nop
        wait now br=disp
        ldi r2 0
        jmp record

case15: line do=0
        nop
        nop
        ldi r3 15
        wait now rx
        nop
        nop
        nop
        nop
        nop
        disp
        ldi r2 0
        jmp record

case16: line do=1
        nop
        nop
        ldi r3 16
        wait now rx
        br hit hit
        ldi r2 0
        jmp record

        ; a dispatch right after rxclr sees RX before the clear
case17: ldi r3 17
        rxclr
.allow rxclr-dispatch
        disp
        ldi r2 0
        jmp record
case18: ldi r3 18
        disp
        ldi r2 0
        jmp record

        ; a receive and dispatch right after rxclr shifts RX from before the clear
case19: line do=1
        nop
        nop
        wait now rx
        line do=0
        nop
        nop
        ldi r3 19
        rxclr
.allow rxclr-dispatch
        wait now rx br=disp
        ldi r2 0
        jmp record

case20: commit 5
        stop

hit:    ldi r2 0xe
        jmp record

record: store r32
        ldi timer 6
        wait timer
ladder1: djnz r3 ladder2
        jmp case2
ladder2: djnz r3 ladder3
        jmp case3
ladder3: djnz r3 ladder4
        jmp case4
ladder4: djnz r3 ladder5
        jmp case5
ladder5: djnz r3 ladder6
        jmp case6
ladder6: djnz r3 ladder7
        jmp case7
ladder7: djnz r3 ladder8
        jmp case8
ladder8: djnz r3 ladder9
        jmp case9
ladder9: djnz r3 ladder10
        jmp case10
ladder10: djnz r3 ladder11
        jmp case11
ladder11: djnz r3 ladder12
        jmp case12
ladder12: djnz r3 ladder13
        jmp case13
ladder13: djnz r3 ladder14
        jmp case14
ladder14: djnz r3 ladder15
        jmp case15
ladder15: djnz r3 ladder16
        jmp case16
ladder16: djnz r3 ladder17
        jmp case17
ladder17: djnz r3 ladder18
        jmp case18
ladder18: djnz r3 ladder19
        jmp case19
ladder19: nop
        jmp case20

        .org 0xf0
        ldi r2 0xa
        jmp record
        .org 0xf4
        ldi r2 0xb
        jmp record
        .org 0xf8
        ldi r2 0xc
        jmp record
