name,figure,value
extractor,excepted_endpoints,256
extractor,exceptions,16
extractor,hold_slack_ns,-0.001345
extractor,max_delays_ns,0.96
extractor,period_ns,0.96
extractor,setup_slack_ns,-0.142983
extractor,timed_endpoints,35488
