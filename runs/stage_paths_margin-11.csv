endpoint,startpoint (routed),place slack,place clock,place data,cts slack,cts clock,cts data,grt slack,grt clock,grt data,routed slack,routed clock,routed data
u_wbb.tag_q[39]$_DFFE_PP_/D,u_tag.touch_q[54]$_DFF_P_,198.2,0.0,990.1,133.8,-22.9,1033.2,92.3,-21.5,1086.4,118.8,-20.1,1060.5
u_wbb.tag_q[61]$_DFFE_PP_/D,u_tag.touch_q[54]$_DFF_P_,198.3,0.0,990.0,134.4,-22.3,1033.1,93.0,-20.5,1086.6,121.2,-18.4,1060.3
u_wbb.tag_q[17]$_DFFE_PP_/D,u_tag.touch_q[54]$_DFF_P_,202.4,0.0,985.9,135.9,-23.0,1031.1,96.3,-21.5,1082.3,122.1,-20.2,1047.5
u_wbb.tag_q[6]$_DFFE_PP_/D,u_tag.touch_q[54]$_DFF_P_,198.9,0.0,989.4,136.1,-21.4,1032.5,95.6,-18.7,1085.8,123.4,-16.9,1059.7
u_wbb.tag_q[63]$_DFFE_PP_/D,u_tag.touch_q[54]$_DFF_P_,187.9,0.0,1000.3,140.7,-21.6,1027.5,100.0,-19.5,1070.5,124.5,-18.1,1047.3
u_wbb.valid_q[1]$_DFF_P_/D,u_tag.touch_q[54]$_DFF_P_,188.5,0.0,1000.8,138.0,-19.5,1033.1,99.6,-15.8,1086.0,125.4,-14.9,1050.7
u_wbb.tag_q[19]$_DFFE_PP_/D,u_tag.touch_q[54]$_DFF_P_,187.4,0.0,1000.8,140.3,-21.5,1028.0,99.7,-19.0,1071.2,125.4,-17.0,1047.4
u_wbb.tag_q[41]$_DFFE_PP_/D,u_tag.touch_q[54]$_DFF_P_,188.3,0.0,1000.0,141.2,-21.6,1027.1,100.9,-19.2,1070.1,125.6,-17.7,1046.7
u_wbb.tag_q[50]$_DFFE_PP_/D,u_tag.touch_q[54]$_DFF_P_,203.7,0.0,984.9,137.8,-22.3,1030.0,98.7,-20.5,1081.2,125.8,-18.4,1046.1
u_wbb.tag_q[8]$_DFFE_PP_/D,u_tag.touch_q[54]$_DFF_P_,188.4,0.0,999.9,141.4,-21.6,1027.0,100.9,-19.2,1070.1,125.9,-17.6,1046.4
u_wbb.tag_q[30]$_DFFE_PP_/D,u_tag.touch_q[54]$_DFF_P_,188.6,0.0,999.7,141.6,-21.6,1026.8,102.0,-18.5,1069.6,126.2,-17.6,1046.2
u_wbb.tag_q[28]$_DFFE_PP_/D,u_tag.touch_q[54]$_DFF_P_,203.5,0.0,985.0,138.5,-21.4,1030.1,100.2,-18.9,1081.0,126.9,-17.1,1046.1
u_wbb.tag_q[52]$_DFFE_PP_/D,u_tag.touch_q[54]$_DFF_P_,189.0,0.0,999.4,141.9,-21.6,1026.5,102.3,-18.6,1069.3,127.0,-17.6,1045.6
u_wbb.tag_q[16]$_DFFE_PP_/D,u_tag.touch_q[54]$_DFF_P_,188.2,0.0,1000.1,140.6,-21.5,1037.5,99.7,-19.5,1080.8,127.5,-17.2,1055.0
u_wbb.tag_q[38]$_DFFE_PP_/D,u_tag.touch_q[54]$_DFF_P_,188.6,0.0,999.8,140.8,-21.6,1037.2,100.2,-19.5,1080.4,127.9,-17.2,1054.8
u_wbb.tag_q[49]$_DFFE_PP_/D,u_tag.touch_q[54]$_DFF_P_,188.6,0.0,999.7,140.8,-21.6,1037.2,100.0,-19.5,1080.6,128.3,-17.2,1054.5
u_wbb.tag_q[48]$_DFFE_PP_/D,u_tag.touch_q[54]$_DFF_P_,187.6,0.0,1000.6,146.4,-22.9,1020.5,100.9,-21.6,1067.6,129.4,-20.1,1040.3
u_wbb.tag_q[4]$_DFFE_PP_/D,u_tag.touch_q[54]$_DFF_P_,185.3,0.0,1003.0,147.2,-22.9,1020.0,101.8,-21.5,1067.0,130.1,-20.1,1039.7
u_wbb.tag_q[27]$_DFFE_PP_/D,u_tag.touch_q[54]$_DFF_P_,188.6,0.0,999.7,142.8,-20.0,1037.1,103.2,-16.9,1080.5,130.1,-15.5,1054.6
u_wbb.tag_q[60]$_DFFE_PP_/D,u_tag.touch_q[54]$_DFF_P_,190.9,0.0,997.2,143.3,-21.5,1034.7,102.3,-19.5,1078.0,130.3,-17.2,1052.0
