name,figure,value
kittery_doa,hold_slack_ns,0.084796
kittery_doa,period_ns,9.615
kittery_doa,setup_slack_ns,-0.575634
