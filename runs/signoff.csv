name,figure,value
gansu_roc,hold_slack_ns,-0.81702
gansu_roc,period_ns,8.333
gansu_roc,setup_slack_ns,-2.97503
