#!/bin/sh
# scripts/path_summary.py: passes on a run whose slack items all name paths of the reports, and
# fails on a missing item, report or report.json, on a path that is absent or only a recovery
# check, on a slack that disagrees and on a report cut short
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
launch='g_lane[1].u_aligner.locked$_DFF_PP0_'
capture='g_lane[1].u_cdr.integral[21]$_DFFE_PP0P_'
word='u_deskew.read_data_q[0][30]$_DFF_P_'
decoder='u_decoder.word_data[30]$_DFF_P_'
lane='g_lane[3].u_aligner.raw_q[3]$_DFF_PP0_'

# register path through three buffers: start, end pin, library check
setup_path() {
  cat <<EOF
Startpoint: $1
            (rising edge-triggered flip-flop clocked by clk_link)
Endpoint: ${2%/*}
          (rising edge-triggered flip-flop clocked by clk_link)
Path Group: clk_link
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock clk_link (rise edge)
                              0.0000    0.0000   clock source latency
     1    8.1359    0.0623    0.0388    0.0388 ^ clk_hs (in)
    23   78.5243    0.1466    1.2000    1.2388 ^ clkbuf_leaf_1_clk_link/X (sky130_fd_sc_hd__clkbuf_16)
                    0.1468    0.0034    1.2422 ^ $1/CLK (sky130_fd_sc_hd__sdfrtp_1)
     2    7.5273    0.1310    0.7149    1.9571 ^ $1/Q (sky130_fd_sc_hd__sdfrtp_1)
     1    6.3638    0.0735    0.2298    2.1869 ^ rebuffer101/X (sky130_fd_sc_hd__clkbuf_2)
     1    6.9661    0.0606    0.2681    2.4550 ^ load_slew102/X (sky130_fd_sc_hd__buf_2)
     1    4.1046    0.0850    0.3000    2.7550 ^ hold103/X (sky130_fd_sc_hd__dlygate4sd3_1)
     1    2.1436    0.0890    0.0500    2.8050 v _0104_/Y (sky130_fd_sc_hd__mux2i_1)
                    0.0890    0.0010    2.8060 v $2 (sky130_fd_sc_hd__sdfrtp_2)
                                        2.8060   data arrival time

                             12.6980   12.6980   clock clk_link (rise edge)
                              0.0000   12.6980   clock source latency
     1    8.1359    0.0623    0.0351   12.7331 ^ clk_hs (in)
    22   76.7246    0.0867    1.1000   13.8331 ^ clkbuf_leaf_2_clk_link/X (sky130_fd_sc_hd__clkbuf_16)
                    0.0869    0.0030   13.8361 ^ ${2%/*}/CLK (sky130_fd_sc_hd__sdfrtp_2)
                             -0.3800   13.4561   clock uncertainty
                              0.0500   13.5061   clock reconvergence pessimism
                             -0.1500   13.3561   library $3 time
                                       13.3561   data required time
-------------------------------------------------------------------------------------
                                       13.3561   data required time
                                       -2.8060   data arrival time
-------------------------------------------------------------------------------------
                                       10.5501   slack (MET)

EOF
}

# register path with a late capture clock
hold_path() {
  cat <<EOF
Startpoint: $word
            (rising edge-triggered flip-flop clocked by clk_link)
Endpoint: $decoder
          (rising edge-triggered flip-flop clocked by clk_link)
Path Group: clk_link
Path Type: min

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock clk_link (rise edge)
                              0.0000    0.0000   clock source latency
     1    8.1359    0.0623    0.0311    0.0311 ^ clk_hs (in)
    23   78.5243    0.1466    0.9000    0.9311 ^ clkbuf_leaf_1_clk_link/X (sky130_fd_sc_hd__clkbuf_16)
                    0.1468    0.0020    0.9331 ^ $word/CLK (sky130_fd_sc_hd__sdfxtp_1)
     1    3.2011    0.0402    0.3500    1.2831 ^ $word/Q (sky130_fd_sc_hd__sdfxtp_1)
                    0.0402    0.0010    1.2841 ^ $decoder/D (sky130_fd_sc_hd__sdfxtp_1)
                                        1.2841   data arrival time

                              0.0000    0.0000   clock clk_link (rise edge)
                              0.0000    0.0000   clock source latency
     1    8.1359    0.0623    0.0311    0.0311 ^ clk_hs (in)
    19   70.1020    0.1302    1.2000    1.2311 ^ clkbuf_leaf_9_clk_link/X (sky130_fd_sc_hd__clkbuf_16)
                    0.1303    0.0020    1.2331 ^ $decoder/CLK (sky130_fd_sc_hd__sdfxtp_1)
                              0.0500    1.2831   clock uncertainty
                             -0.0300    1.2531   clock reconvergence pessimism
                             -0.0400    1.2131   library hold time
                                        1.2131   data required time
-------------------------------------------------------------------------------------
                                        1.2131   data required time
                                       -1.2841   data arrival time
-------------------------------------------------------------------------------------
                                        0.0710   slack (MET)

EOF
}

# lane input on its input delay
port_path() {
  cat <<EOF
Startpoint: phy_rx_data[99] (input port clocked by clk_hs)
Endpoint: $lane
          (rising edge-triggered flip-flop clocked by clk_link)
Path Group: clk_link
Path Type: min

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock clk_hs (rise edge)
                              0.0000    0.0000   clock network delay (propagated)
                              2.0000    2.0000 ^ input external delay
     1    4.2088    0.0552    0.0311    2.0311 ^ phy_rx_data[99] (in)
     1    4.1046    0.0850    0.3920    2.4231 ^ input11/X (sky130_fd_sc_hd__dlygate4sd2_1)
                    0.0900    0.0400    2.4631 ^ $lane/D (sky130_fd_sc_hd__sdfrtp_2)
                                        2.4631   data arrival time

                              0.0000    0.0000   clock clk_link (rise edge)
                              0.0000    0.0000   clock source latency
     1    8.1359    0.0623    0.0388    0.0388 ^ clk_hs (in)
    11   43.2523    0.0880    2.0000    2.0388 ^ clkbuf_leaf_3_clk_link/X (sky130_fd_sc_hd__clkbuf_16)
                    0.0881    0.0015    2.0403 ^ $lane/CLK (sky130_fd_sc_hd__sdfrtp_2)
                              0.0500    2.0903   clock uncertainty
                              0.0000    2.0903   clock reconvergence pessimism
                             -0.2400    1.8503   library hold time
                                        1.8503   data required time
-------------------------------------------------------------------------------------
                                        1.8503   data required time
                                       -2.4631   data arrival time
-------------------------------------------------------------------------------------
                                        0.6128   slack (MET)

EOF
}

# good run
good=$work/good
for mode in full fallback; do
  mkdir -p "$good/timing/$mode/ss_100C_1v60"
  { setup_path "$launch" "$capture/SET_B" recovery; setup_path "$launch" "$capture/D" setup; } \
    > "$good/timing/$mode/ss_100C_1v60/setup.rpt"
done
for mode in full fallback shift; do
  for corner in ss_100C_1v60 ff_n40C_1v95; do
    mkdir -p "$good/timing/$mode/$corner"
    hold_path > "$good/timing/$mode/$corner/hold.rpt"
  done
done
port_path >> "$good/timing/full/ss_100C_1v60/hold.rpt"
cat > "$good/report.json" <<'JSON'
{"name": "milbank_rx", "checks": {"slack": {"status": "pass", "notes": [], "items": [
{"name": "recovery/full/ss_100C_1v60", "text": "10.55 ns (at least 0), g_lane[1].u_aligner.locked$_DFF_PP0_/Q to g_lane[1].u_cdr.integral[21]$_DFFE_PP0P_/SET_B"},
{"name": "setup/full/ss_100C_1v60", "text": "10.55 ns (at least 0), g_lane[1].u_aligner.locked$_DFF_PP0_/Q to g_lane[1].u_cdr.integral[21]$_DFFE_PP0P_/D"},
{"name": "setup/fallback/ss_100C_1v60", "text": "10.55 ns (at least 0), g_lane[1].u_aligner.locked$_DFF_PP0_/Q to g_lane[1].u_cdr.integral[21]$_DFFE_PP0P_/D"},
{"name": "hold/full/ss_100C_1v60", "text": "0.61284 ns (at least 0), phy_rx_data[99] to g_lane[3].u_aligner.raw_q[3]$_DFF_PP0_/D"},
{"name": "hold/full/ff_n40C_1v95", "text": "0.071 ns (at least 0), u_deskew.read_data_q[0][30]$_DFF_P_/Q to u_decoder.word_data[30]$_DFF_P_/D"},
{"name": "hold/fallback/ss_100C_1v60", "text": "0.071 ns (at least 0), u_deskew.read_data_q[0][30]$_DFF_P_/Q to u_decoder.word_data[30]$_DFF_P_/D"},
{"name": "hold/fallback/ff_n40C_1v95", "text": "0.071 ns (at least 0), u_deskew.read_data_q[0][30]$_DFF_P_/Q to u_decoder.word_data[30]$_DFF_P_/D"},
{"name": "hold/shift/ss_100C_1v60", "text": "0.071 ns (at least 0), u_deskew.read_data_q[0][30]$_DFF_P_/Q to u_decoder.word_data[30]$_DFF_P_/D"},
{"name": "hold/shift/ff_n40C_1v95", "text": "0.071 ns (at least 0), u_deskew.read_data_q[0][30]$_DFF_P_/Q to u_decoder.word_data[30]$_DFF_P_/D"}
]}}}
JSON

# faulty runs, each a copy of the good one with one fault
variant() {
  cp -r "$good" "$work/$1"
}
variant no_item
sed -i '/hold\/shift\/ss_100C_1v60/d' "$work/no_item/report.json"
variant absent
sed -i '/hold\/fallback\/ff_n40C_1v95/s/word_data\[30\]/word_data[31]/' "$work/absent/report.json"
variant recovery
sed -i '/"setup\/full\//s/_\/D"/_\/SET_B"/' "$work/recovery/report.json"
variant slack
sed -i '/setup\/fallback\//s/10\.55 ns/10.25 ns/' "$work/slack/report.json"
variant no_report
rm "$work/no_report/timing/shift/ss_100C_1v60/hold.rpt"
variant no_json
rm "$work/no_json/report.json"
variant truncated
sed -i '/10\.5501   slack/d' "$work/truncated/timing/fallback/ss_100C_1v60/setup.rpt"

errors=0
expect() {
  want=$1
  name=$2
  if python3 "$root/scripts/path_summary.py" --run "$work/$name" --title "$name" > "$work/$name.log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" = "$want" ]; then
    echo "path_summary $name: $got as expected"
  else
    echo "path_summary $name: $got, expected $want"
    cat "$work/$name.log"
    errors=$((errors + 1))
  fi
}
expect pass good
for name in no_item absent recovery slack no_report no_json truncated; do
  expect fail $name
done

# judgements on the good run
for cause in "data path through 3 buffers" "input budget, 2.000 ns input delay" "clock skew, capture +0.270 ns"; do
  if grep -q "$cause" "$work/good.log"; then
    echo "path_summary good: '$cause' found"
  else
    echo "path_summary good: '$cause' missing"
    errors=$((errors + 1))
  fi
done
[ "$errors" -eq 0 ] && echo "path_summary: PASS" || { echo "path_summary: FAIL"; exit 1; }
